// ----------------------------------------------------------------------------
// datapath_pe_stub.sv  Traffic PE standing in for the partition
// ----------------------------------------------------------------------------

// Compiled in place of the partition by the data path bench only. It takes
// row descriptors, sends random read requests and writes for each row, and
// checks every returned beat against the memory contents.
module spgemm_pe #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,
  input  logic              job_start,
  output logic              done,
  output logic [31:0]       product_count,
  output logic [23:0]       overflow_count,
  input  logic              row_valid,
  input  logic [21:0]       row_index,
  input  logic [31:0]       row_length,
  input  logic [31:0]       row_offset,
  input  logic              row_last,
  output logic              row_credit,
  output logic              req_valid,
  output logic [1:0]        req_kind,
  output logic [1:0]        req_channel,
  output logic [1:0]        req_lane,
  output logic [5:0]        req_run,
  output logic [31:0]       req_index,
  output logic [10:0]       req_length,
  input  logic              req_credit,
  input  logic              ret_valid,
  input  logic [1:0]        ret_kind,
  input  logic [1:0]        ret_lane,
  input  logic [5:0]        ret_run,
  input  logic [127:0]      ret_data,
  output logic              ret_credit_a,
  output logic [LANES-1:0]  ret_credit_lane,
  output logic              aw_valid,
  output logic              aw_kind,
  output logic [31:0]       aw_offset,
  output logic [1:0]        aw_len,
  input  logic              aw_credit,
  output logic              w_valid,
  output logic [127:0]      w_data,
  output logic [1:0]        w_half,
  output logic              w_last,
  input  logic              w_credit
);

  import datapath_pkg::*;

  typedef struct {
    int          kind;
    int          channel;
    logic [39:0] address;
    int          beats;
    bit          upper;
  } slot_t;

  typedef struct {
    logic [39:0] address;
    int          beats;
  } a_read_t;

  typedef struct {
    bit          table_entry;
    logic [31:0] offset;
    int          beats;
    logic [1:0]  half_last;
    logic [39:0] address;
  } write_t;

  int          pe;
  string       path;
  bit          active;
  bit          last_seen;
  int          next_row;
  int          rows_seen;
  int          products;
  int          work;
  int          row_credits_owed;
  int          req_credits;
  int          aw_credits;
  int          w_credits;
  int          a_owed;
  int          a_held;
  int          lane_owed [LANES];
  int          lane_held [LANES];
  slot_t       slots [128];
  bit          slot_busy [128];
  a_read_t     a_reads [$];
  write_t      write_queue [$];
  int          w_beat;
  int          writes_pending;
  bit          write_open;
  write_t      write_current;
  int          mix_long;
  int          mix_zero;
  int          slow;

  initial begin
    path = $sformatf("%m");
    pe   = path[path.len() - 1] - "0";
    if (!$value$plusargs("long=%d", mix_long)) mix_long = 3;
    if (!$value$plusargs("zero=%d", mix_zero)) mix_zero = 2;
    if (!$value$plusargs("slow=%d", slow)) slow = 3;
  end

  assign scan_out = 4'd0;

  function automatic int free_slot();
    int start;
    start = $urandom_range(127, 0);
    for (int i = 0; i < 128; i++) begin
      if (!slot_busy[(start + i) % 128] && ((start + i) % 128) / 64 < LANES) return (start + i) % 128;
    end
    return -1;
  endfunction

  function automatic int busy_slots();
    int n;
    n = 0;
    for (int i = 0; i < 128; i++) n += int'(slot_busy[i]);
    return n;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      done             <= 1'b0;
      req_valid        <= 1'b0;
      aw_valid         <= 1'b0;
      w_valid          <= 1'b0;
      row_credit       <= 1'b0;
      ret_credit_a     <= 1'b0;
      ret_credit_lane  <= '0;
      product_count    <= '0;
      overflow_count   <= '0;
      req_credits      = 8;
      aw_credits       = 4;
      w_credits        = 4;
      row_credits_owed = 0;
      a_owed           = 0;
      a_held           = 0;
      for (int l = 0; l < LANES; l++) begin
        lane_owed[l] = 0;
        lane_held[l] = 0;
      end
      for (int i = 0; i < 128; i++) slot_busy[i] = 1'b0;
      a_reads.delete();
      write_queue.delete();
      write_open       = 1'b0;
      work             = 0;
      writes_pending   = 0;
      stub_pending[pe] = 0;
    end else begin
      req_credits += int'(req_credit);
      aw_credits  += int'(aw_credit);
      w_credits   += int'(w_credit);
      if (req_credits > 8) fail($sformatf("PE %0d: request credits above 8", pe));
      if (aw_credits > 4) fail($sformatf("PE %0d: AW credits above 4", pe));
      if (w_credits > 4) fail($sformatf("PE %0d: W credits above 4", pe));

      // ---- Job start ----
      if (job_start) begin
        if (work != 0 || busy_slots() != 0 || a_reads.size() != 0)
          fail($sformatf("PE %0d: job start with work left", pe));
        active    = 1'b1;
        last_seen = 1'b0;
        next_row  = 0;
        rows_seen = 0;
        products  = 0;
        done     <= 1'b0;
      end

      // ---- Row descriptors ----
      if (row_valid) begin
        logic [127:0] beat;
        logic [63:0]  entry;
        beat  = read_beat(pe, A_TABLE + 40'(row_index >> 1) * 40'd16);
        entry = row_index[0] ? beat[127:64] : beat[63:0];
        if (!active) fail($sformatf("PE %0d: row outside a job", pe));
        if (int'(row_index) != next_row) fail($sformatf("PE %0d: row %0d, expected %0d", pe, row_index, next_row));
        if (row_length != entry[63:32] || row_offset != entry[31:0])
          fail($sformatf("PE %0d: row %0d descriptor %h %h", pe, row_index, row_length, row_offset));
        if (last_seen) fail($sformatf("PE %0d: row after the last", pe));
        last_seen = row_last;
        next_row++;
        rows_seen++;
        row_credits_owed++;
        work += $urandom_range(8, 0);
        for (int k = $urandom_range(2, 0); k > 0; k--) begin
          write_t item;
          item.table_entry = $urandom_range(1, 0);
          item.offset      = $urandom_range(30000, 0);
          if (item.table_entry) begin
            item.beats     = 1;
            item.half_last = item.offset[0] ? 2'b10 : 2'b01;
            item.address   = C_TABLE + 40'(item.offset >> 1) * 40'd16;
          end else begin
            item.beats     = $urandom_range(4, 1);
            item.half_last = $urandom_range(1, 0) ? 2'b11 : 2'b01;
            item.address   = C_DATA + 40'(item.offset) * 40'd16;
          end
          write_queue.push_back(item);
          writes_pending++;
        end
      end

      row_credit <= 1'b0;
      if (row_credits_owed != 0 && $urandom_range(3, 0) == 0) begin
        row_credit <= 1'b1;
        row_credits_owed--;
      end

      // ---- Returns ----
      if (ret_valid) begin
        if (ret_kind == 2'd0) begin
          if (a_reads.size() == 0) begin
            fail($sformatf("PE %0d: unexpected A beat", pe));
          end else begin
            if (ret_data != read_beat(pe, a_reads[0].address))
              fail($sformatf("PE %0d: A beat at %h", pe, a_reads[0].address));
            a_reads[0].address += 40'd16;
            a_reads[0].beats--;
            if (a_reads[0].beats == 0) void'(a_reads.pop_front());
          end
          a_held++;
          if (a_held > 12) fail($sformatf("PE %0d: more than 12 A beats held", pe));
        end else begin
          int slot;
          slot = {ret_lane[0], ret_run};
          if (ret_lane >= 2'(LANES)) fail($sformatf("PE %0d: lane %0d", pe, ret_lane));
          lane_held[ret_lane[0]]++;
          if (lane_held[ret_lane[0]] > 9) fail($sformatf("PE %0d: lane %0d over its credits", pe, ret_lane));
          if (!slot_busy[slot] || int'(ret_kind) != slots[slot].kind) begin
            fail($sformatf("PE %0d: beat kind %0d for idle slot %0d", pe, ret_kind, slot));
          end else begin
            logic [127:0] beat;
            beat = read_beat(slots[slot].channel, slots[slot].address);
            if (ret_kind == 2'd1) begin
              if (ret_data != {64'd0, slots[slot].upper ? beat[127:64] : beat[63:0]})
                fail($sformatf("PE %0d: table entry slot %0d at %h", pe, slot, slots[slot].address));
            end else begin
              if (ret_data != {8'd0, beat[119:0]})
                fail($sformatf("PE %0d: data beat slot %0d at %h", pe, slot, slots[slot].address));
              products++;
            end
            slots[slot].address += 40'd16;
            slots[slot].beats--;
            if (slots[slot].beats == 0) slot_busy[slot] = 1'b0;
          end
        end
      end

      ret_credit_a <= 1'b0;
      if (a_held != 0 && $urandom_range(3, 0) == 0) begin
        ret_credit_a <= 1'b1;
        a_held--;
      end
      for (int l = 0; l < LANES; l++) begin
        ret_credit_lane[l] <= 1'b0;
        if (lane_held[l] != 0 && $urandom_range(slow - 1, 0) == 0) begin
          ret_credit_lane[l] <= 1'b1;
          lane_held[l]--;
        end
      end

      // ---- Read requests ----
      req_valid <= 1'b0;
      if (work != 0 && req_credits != 0) begin
        int kind;
        int slot;
        kind = $urandom_range(5, 0);
        kind = (kind == 0) ? 0 : (kind < 3) ? 1 : 2;
        slot = free_slot();
        if (kind == 0) begin
          a_read_t a_read;
          int      length;
          logic [31:0] offset;
          length         = $urandom_range(40, 1);
          offset         = $urandom_range(5000, 0);
          a_read.address = A_DATA + 40'(offset) * 40'd16;
          a_read.beats   = (length + 2) / 3;
          a_reads.push_back(a_read);
          req_valid   <= 1'b1;
          req_kind    <= 2'd0;
          req_channel <= 2'($urandom_range(3, 0));
          req_lane    <= 2'd0;
          req_run     <= 5'd0;
          req_index   <= offset;
          req_length  <= 11'(length);
          req_credits--;
          work--;
        end else if (slot >= 0) begin
          int          channel;
          logic [31:0] index;
          int          length;
          channel = $urandom_range(3, 0);
          if (kind == 1) begin
            index  = $urandom_range(200000, 0);
            length = 0;
            slots[slot].address = B_TABLE + 40'(index >> 1) * 40'd16;
            slots[slot].beats   = 1;
            slots[slot].upper   = index[0];
          end else begin
            index  = $urandom_range(60000, 0);
            length = ($urandom_range(99, 0) < mix_long) ? $urandom_range(2047, 49) :
                     ($urandom_range(99, 0) < mix_zero) ? 0 : $urandom_range(48, 1);
            slots[slot].address = B_DATA + 40'(index) * 40'd16;
            slots[slot].beats   = (length + 2) / 3;
            slots[slot].upper   = 1'b0;
          end
          slots[slot].kind    = kind;
          slots[slot].channel = channel;
          slot_busy[slot]     = (slots[slot].beats != 0);
          req_valid   <= 1'b1;
          req_kind    <= 2'(kind);
          req_channel <= 2'(channel);
          req_lane    <= 2'(slot / 64);
          req_run     <= 6'(slot % 64);
          req_index   <= index;
          req_length  <= 11'(length);
          req_credits--;
          work--;
        end
      end

      // ---- Writes ----
      aw_valid <= 1'b0;
      if (write_queue.size() != 0 && aw_credits != 0 && !write_open && $urandom_range(1, 0) == 0) begin
        write_burst_t expected;
        write_current = write_queue.pop_front();
        write_open    = 1'b1;
        w_beat        = 0;
        expected.id          = write_current.table_entry ? 6'd1 : 6'd0;
        expected.address     = write_current.address;
        expected.beats       = write_current.beats;
        expected.strobe_last = {{8{write_current.half_last[1]}}, {8{write_current.half_last[0]}}};
        expected_writes[pe].push_back(expected);
        aw_valid  <= 1'b1;
        aw_kind   <= write_current.table_entry;
        aw_offset <= write_current.offset;
        aw_len    <= 2'(write_current.beats - 1);
        aw_credits--;
      end

      w_valid <= 1'b0;
      if (write_open && w_credits != 0 && $urandom_range(3, 0) != 0) begin
        bit last;
        last     = (w_beat + 1 == write_current.beats);
        w_valid <= 1'b1;
        w_data  <= write_beat(pe, write_current.address + 40'(w_beat) * 40'd16);
        w_half  <= last ? write_current.half_last : 2'b11;
        w_last  <= last;
        w_credits--;
        w_beat++;
        if (last) begin
          write_open = 1'b0;
          writes_pending--;
        end
      end

      // ---- Done ----
      stub_pending[pe] = work + busy_slots() + a_reads.size() + writes_pending;
      if (active && last_seen && stub_pending[pe] == 0) begin
        if (!done) begin
          products_total  += longint'(products);
          overflows_total += longint'(rows_seen);
        end
        done           <= 1'b1;
        product_count  <= 32'(products);
        overflow_count <= 24'(rows_seen);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = scan_en ^ scan_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
