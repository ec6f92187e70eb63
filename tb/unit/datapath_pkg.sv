// ----------------------------------------------------------------------------
// datapath_pkg.sv  Shared data and expectations of the data path bench
// ----------------------------------------------------------------------------

package datapath_pkg;

  // ---- Job bases ----
  // Low base bits below 4 KB are zero; the others make the base additions
  // carry through the middle of the address.
  localparam logic [39:0] A_TABLE = 40'h12_0000_0000;
  localparam logic [39:0] A_DATA  = 40'h23_00ff_f000;
  localparam logic [39:0] B_TABLE = 40'h34_0fff_f000;
  localparam logic [39:0] B_DATA  = 40'h45_00ff_f000;
  localparam logic [39:0] C_TABLE = 40'h56_0000_0000;
  localparam logic [39:0] C_DATA  = 40'h67_0000_f000;

  // ---- Memory contents ----
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] read_beat(int channel, logic [39:0] address);
    logic [127:0] beat;
    for (int k = 0; k < 4; k++) begin
      beat[32*k +: 32] = mix(address[39:4] ^ 32'(channel << 28) ^ 32'(k * 32'h9e37_79b9));
    end
    return beat;
  endfunction

  function automatic logic [127:0] write_beat(int channel, logic [39:0] address);
    return ~read_beat(channel, address);
  endfunction

  // ---- Expected writes, per channel in AW order ----
  typedef struct {
    logic [5:0]  id;
    logic [39:0] address;
    int          beats;
    logic [15:0] strobe_last;
  } write_burst_t;

  write_burst_t expected_writes [4][$];

  // ---- Totals ----
  longint unsigned products_total;
  longint unsigned overflows_total;
  int              errors;
  int              stub_pending [4];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endfunction

endpackage
