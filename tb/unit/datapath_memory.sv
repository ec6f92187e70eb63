// ----------------------------------------------------------------------------
// datapath_memory.sv  Checking AXI4 memory of the data path bench
// ----------------------------------------------------------------------------

module datapath_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  int           channel,
  input  int           latency_min,
  input  int           latency_max,
  input  int           error_beat,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import datapath_pkg::*;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          sent;
    longint      due;
  } read_burst_t;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          received;
    logic [15:0] strobe_last;
  } open_write_t;

  read_burst_t  reads     [64][$];
  logic [39:0]  id_next   [64];
  open_write_t  writes    [$];
  longint       responses [$];
  longint       cycle;
  int           beats_sent;
  int           reads_open;
  int           bursts_seen;
  int           pieces_crossing;

  function automatic bit in_region(logic [39:0] address, logic [39:0] base);
    return (address >= base) && (address < base + 40'h10_0000_0000);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        reads[i].delete();
      end
      writes.delete();
      responses.delete();
      cycle      <= 0;
      beats_sent <= 0;
      reads_open <= 0;
      awready    <= 1'b0;
      wready     <= 1'b0;
      arready    <= 1'b0;
      rvalid     <= 1'b0;
      bvalid     <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // ---- AR ----
      if (arvalid && arready) begin
        read_burst_t burst;
        if (arlen > 8'd15) fail($sformatf("channel %0d: arlen %0d", channel, arlen));
        if (araddr[3:0] != 4'd0) fail($sformatf("channel %0d: araddr %h not aligned", channel, araddr));
        if (araddr[39:12] != (araddr + 40'(arlen) * 40'd16) >> 12)
          fail($sformatf("channel %0d: burst at %h len %0d crosses 4 KB", channel, araddr, arlen));
        case (arid)
          6'd0:    if (!in_region(araddr, A_TABLE)) fail($sformatf("ID 0 at %h", araddr));
          6'd1:    if (!in_region(araddr, A_DATA))  fail($sformatf("ID 1 at %h", araddr));
          6'd2: begin
            if (!in_region(araddr, B_TABLE)) fail($sformatf("ID 2 at %h", araddr));
            if (arlen != 8'd0) fail("table entry read longer than one beat");
          end
          default: begin
            if (!in_region(araddr, B_DATA)) fail($sformatf("ID %0d at %h", arid, araddr));
            // Pieces of one row share the ID and follow each other.
            if (reads[arid].size() != 0 && araddr != id_next[arid])
              fail($sformatf("ID %0d reused at %h while open, expected %h", arid, araddr, id_next[arid]));
            if (araddr[11:4] != 8'd0 && araddr == id_next[arid]) pieces_crossing++;
          end
        endcase
        id_next[arid]  = araddr + 40'(arlen + 1) * 40'd16;
        burst.address  = araddr;
        burst.beats    = int'(arlen) + 1;
        burst.sent     = 0;
        burst.due      = cycle + longint'($urandom_range(latency_max, latency_min));
        reads[arid].push_back(burst);
        reads_open++;
        bursts_seen++;
      end
      arready <= ($urandom_range(9, 0) < 8);

      // ---- R ----
      if (rvalid && !rready) fail($sformatf("channel %0d: rready low under rvalid", channel));
      if (!rvalid || rready) begin
        int ready_ids [$];
        ready_ids.delete();
        for (int i = 0; i < 64; i++) begin
          if (reads[i].size() != 0 && reads[i][0].due <= cycle) ready_ids.push_back(i);
        end
        rvalid <= 1'b0;
        if (ready_ids.size() != 0 && $urandom_range(9, 0) < 9) begin
          int          pick;
          logic [39:0] address;
          pick    = ready_ids[$urandom_range(ready_ids.size() - 1, 0)];
          address = reads[pick][0].address + 40'(reads[pick][0].sent) * 40'd16;
          rvalid  <= 1'b1;
          rid     <= 6'(pick);
          rdata   <= read_beat(channel, address);
          rresp   <= (beats_sent == error_beat) ? 2'd2 : 2'd0;
          reads[pick][0].sent++;
          rlast   <= (reads[pick][0].sent == reads[pick][0].beats);
          if (reads[pick][0].sent == reads[pick][0].beats) begin
            void'(reads[pick].pop_front());
            reads_open--;
          end
          beats_sent <= beats_sent + 1;
        end
      end

      // ---- AW ----
      if (awvalid && awready) begin
        write_burst_t expected;
        open_write_t  open;
        if (expected_writes[channel].size() == 0) begin
          fail($sformatf("channel %0d: unexpected AW at %h", channel, awaddr));
        end else begin
          expected = expected_writes[channel].pop_front();
          if (awid != expected.id || awaddr != expected.address || int'(awlen) + 1 != expected.beats)
            fail($sformatf("channel %0d: AW id %0d %h len %0d, expected id %0d %h beats %0d", channel,
                           awid, awaddr, awlen, expected.id, expected.address, expected.beats));
          open.address     = awaddr;
          open.beats       = int'(awlen) + 1;
          open.received    = 0;
          open.strobe_last = expected.strobe_last;
          writes.push_back(open);
        end
      end
      awready <= ($urandom_range(9, 0) < 7);

      // ---- W ----
      if (wvalid && wready) begin
        if (writes.size() == 0) begin
          fail($sformatf("channel %0d: W beat before its AW", channel));
        end else begin
          logic [39:0]  address;
          logic [127:0] expected_data;
          logic [15:0]  expected_strobe;
          bit           last;
          address         = writes[0].address + 40'(writes[0].received) * 40'd16;
          last            = (writes[0].received + 1 == writes[0].beats);
          expected_data   = write_beat(channel, address);
          expected_strobe = last ? writes[0].strobe_last : 16'hffff;
          if (wstrb != expected_strobe) fail($sformatf("channel %0d: wstrb %h at %h", channel, wstrb, address));
          for (int b = 0; b < 16; b++) begin
            if (wstrb[b] && wdata[8*b +: 8] != expected_data[8*b +: 8])
              fail($sformatf("channel %0d: wdata byte %0d at %h", channel, b, address));
          end
          if (wlast != last) fail($sformatf("channel %0d: wlast %0d at %h", channel, wlast, address));
          writes[0].received++;
          if (last) begin
            void'(writes.pop_front());
            responses.push_back(cycle + 32);
          end
        end
      end
      // W is taken only behind its AW, which AXI allows a subordinate to do.
      wready <= (writes.size() != 0) && ($urandom_range(9, 0) < 7);

      // ---- B ----
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end else if (!bvalid && responses.size() != 0 && responses[0] <= cycle) begin
        void'(responses.pop_front());
        bvalid <= 1'b1;
        bid    <= 6'd0;
        bresp  <= 2'd0;
      end
    end
  end

  final begin
    $display("channel %0d: %0d bursts, %0d continue a row, %0d reads open", channel, bursts_seen,
             pieces_crossing, reads_open);
    if (reads_open != 0) fail($sformatf("channel %0d: reads open at the end", channel));
  end

endmodule
