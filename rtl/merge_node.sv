// ----------------------------------------------------------------------------
// merge_node.sv  Two-input merge node with output buffer
// ----------------------------------------------------------------------------

// Entries are {sentinel, column[23:0], value[31:0]}; the upper 25 bits are
// the sort key. The node takes an entry only while its buffer holds at most
// one, so its pops depend on its own registers and its children's heads and
// no ready signal runs through the tree.
module merge_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        left_valid,
  input  logic [56:0] left_head,
  output logic        left_pop,

  input  logic        right_valid,
  input  logic [56:0] right_head,
  output logic        right_pop,

  output logic        out_valid,
  output logic [56:0] out_head,
  input  logic        out_pop
);

  // ---- Compare and pop ----

  logic [1:0]  count;
  logic        take;
  logic        take_left;
  logic        both_sentinel;
  logic [56:0] push_entry;

  always_comb begin
    take          = left_valid && right_valid && (count != 2'd2);
    take_left     = (left_head[56:32] <= right_head[56:32]);
    both_sentinel = left_head[56] && right_head[56];
    left_pop      = take && (take_left || both_sentinel);
    right_pop     = take && (!take_left || both_sentinel);
    push_entry    = take_left ? left_head : right_head;
    out_valid     = (count != 2'd0);
  end

  // ---- Output buffer ----

  logic [56:0] entry [2];
  logic [1:0]  push_slot;

  always_comb begin
    push_slot = count - {1'b0, out_pop};
    out_head  = entry[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count - {1'b0, out_pop} + {1'b0, take};
  end

  always_ff @(posedge clk) begin
    if (take && (push_slot == 2'd0))
      entry[0] <= push_entry;
    else if (out_pop)
      entry[0] <= entry[1];

    if (take && (push_slot == 2'd1))
      entry[1] <= push_entry;
  end

endmodule
