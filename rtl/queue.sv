// ----------------------------------------------------------------------------
// queue.sv  Queue macro with write and head read arbitration
// ----------------------------------------------------------------------------

module queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_grant,

  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data
);

  // ---- Arbitration ----

  // A write wins the single port unless a read was refused in the cycle
  // before, so the two take turns and neither waits more than one cycle. The
  // write grant depends on registers only, which keeps the insert stall short.
  logic read_turn;

  always_comb begin
    write_grant = write_valid && !read_turn;
    read_grant  = read_valid && !write_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_turn <= 1'b0;
    else
      read_turn <= read_valid && write_grant;
  end

  // ---- Macro ----

  sram_sp_256x64 u_sram (
    .clk   (clk),
    .ce    (write_grant || read_valid),
    .we    (write_grant),
    .addr  (write_grant ? write_address : read_address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
