// ----------------------------------------------------------------------------
// merge_leaf.sv  Merge tree leaf, head register and prefetch
// ----------------------------------------------------------------------------

// Entries are {sentinel, column[23:0], value[31:0]}. A run ends with a
// sentinel entry, which sorts above every column and closes the pass.
module merge_leaf (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            load,
  input  logic [9:0]      load_start,
  input  logic [10:0]     load_length,
  output logic            idle,

  output logic            read_request,
  output logic [9:0]      read_position,
  input  logic            read_grant,
  input  logic [55:0]     read_data,

  output logic            head_valid,
  output logic [56:0]     head,
  input  logic            pop
);

  // ---- Run state ----

  logic        active;
  logic [9:0]  position;
  logic [10:0] remaining;
  logic        arriving;
  logic [1:0]  count;
  logic        sentinel_push;

  always_comb begin
    read_request  = active && (remaining != 11'd0) && ({1'b0, count} + {2'b00, arriving} < 3'd3);
    read_position = position;
    sentinel_push = active && (remaining == 11'd0) && !arriving && (count != 2'd3);
    idle          = !active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      arriving <= 1'b0;
    end else begin
      if (load)
        active <= 1'b1;
      else if (sentinel_push)
        active <= 1'b0;
      arriving <= read_request && read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      position  <= load_start;
      remaining <= load_length;
    end else if (read_request && read_grant) begin
      position  <= position + 10'd1;
      remaining <= remaining - 11'd1;
    end
  end

  // ---- Head and prefetch entries ----

  logic        push;
  logic [56:0] push_entry;
  logic [1:0]  push_slot;
  logic [56:0] entry [3];

  always_comb begin
    push       = arriving || sentinel_push;
    push_entry = arriving ? {1'b0, read_data} : {1'b1, 56'd0};
    push_slot  = count - {1'b0, pop};
    head_valid = (count != 2'd0);
    head       = entry[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count - {1'b0, pop} + {1'b0, push};
  end

  always_ff @(posedge clk) begin
    if (push && (push_slot == 2'd0))
      entry[0] <= push_entry;
    else if (pop)
      entry[0] <= entry[1];

    if (push && (push_slot == 2'd1))
      entry[1] <= push_entry;
    else if (pop)
      entry[1] <= entry[2];

    if (push && (push_slot == 2'd2))
      entry[2] <= push_entry;
  end

endmodule
