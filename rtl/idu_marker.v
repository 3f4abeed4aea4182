module idu_marker #(
  parameter LANES = 4
) (
  input clk,
  input reset,
  input scan_en,
  input flush,
  input advance,

  input [1:0] fill,
  input [31:0] inject,
  input [511:0] next,
  input [31:0] mark,
  input [1:0] entry_packet,
  input [3:0] entry_budget,

  output reg [1:0] entry_valid,
  output reg pointer,

  output reg group_valid,
  output reg [LANES-1:0] lane_valid,
  output reg [16*LANES-1:0] lane_start,
  output reg group_entry,
  output reg group_first,
  output reg token_valid,

  output reg spend,
  output reg [1:0] raise,
  output reg [2:0] refund,
  output reg [1:0] forecast
);

  // one chain step, s' = OR over p of s[p] & next[p], with the positions past the window in the upper half
  function [31:0] step;
    input [15:0] current;
    input [255:0] lengths;
    integer p;
    integer d;
    begin
      step = 32'd0;
      for (p = 0; p < 16; p = p + 1)
        for (d = 0; d < 16; d = d + 1)
          step[p+d] = step[p+d] | (current[p] & lengths[16*p+d]);
    end
  endfunction

  reg [31:0] start;
  reg first_pending;

  // start-to-start loop
  wire [32*(LANES+1)-1:0] chain;
  wire [32*LANES-1:0] carry;
  wire [16*LANES-1:0] marked;
  wire [LANES-1:0] marked_valid;

  assign chain[31:0] = start;

  genvar j;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_step
      wire [31:0] low;
      wire [31:0] high;
      wire [15:0] here;

      assign low = step(chain[32*j+15:32*j], next[255:0]);
      assign high = step(chain[32*j+31:32*j+16], next[511:256]);
      assign chain[32*j+63:32*j+32] = {high[15:0], low[15:0]};
      assign carry[32*j+31:32*j] = {low[31:16], high[31:16]};

      // lane j takes the j-th start when its instruction is complete
      assign here = (chain[32*j+15:32*j] & mark[15:0]) | (chain[32*j+31:32*j+16] & mark[31:16]);
      assign marked[16*j+15:16*j] = here;
      assign marked_valid[j] = |here;
    end
  endgenerate

  reg [31:0] carried;
  integer k;

  always @(*) begin
    carried = 32'd0;
    for (k = 0; k < LANES; k = k + 1)
      carried = carried | carry[32*k +: 32];
  end

  wire [31:0] start_next;
  wire done;

  assign start_next = chain[32*LANES+31:32*LANES] | carried;
  assign done = ~|chain[32*LANES+31:32*LANES];

  // entry bookkeeping
  wire moving;
  wire window;
  wire [1:0] finished;
  wire [1:0] valid_after;
  wire pointer_after;
  wire [1:0] valid_flushed;

  assign moving = advance & entry_valid[pointer];
  assign window = ~entry_packet[pointer];
  assign finished[0] = moving & done & ~pointer;
  assign finished[1] = moving & done & pointer;
  assign valid_after = (entry_valid & ~finished) | fill;
  assign pointer_after = (moving & done) ? ~pointer : pointer;

  // a redirect drops the window entries and keeps the packets
  assign valid_flushed = valid_after & (entry_packet | fill);

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      pointer <= 1'b0;
    end else if (flush) begin
      entry_valid <= valid_flushed;
      pointer <= valid_flushed[pointer_after] ? pointer_after : (valid_flushed[~pointer_after] ? ~pointer_after : pointer_after);
    end else begin
      entry_valid <= valid_after;
      pointer <= pointer_after;
    end
  end

  // start register, behind its own clock gate
  wire start_gated_clk;

  idu_clock_gate u_start_gate (
    .clk(clk),
    .enable(reset | flush | moving | (advance & (inject != 32'd0))),
    .test_enable(scan_en),
    .gated_clk(start_gated_clk)
  );

  always @(posedge start_gated_clk) begin
    if (reset | flush)
      start <= 32'd0;
    else if (moving)
      start <= start_next | inject;
    else
      start <= inject;
  end

  always @(posedge clk) begin
    if (reset | flush)
      first_pending <= 1'b0;
    else if (advance & (inject != 32'd0))
      first_pending <= 1'b1;
    else if (moving & marked_valid[0])
      first_pending <= 1'b0;
  end

  // group register
  wire group_gated_clk;

  idu_clock_gate u_group_gate (
    .clk(clk),
    .enable(reset | advance),
    .test_enable(scan_en),
    .gated_clk(group_gated_clk)
  );

  always @(posedge group_gated_clk) begin
    lane_start <= marked;
    group_entry <= pointer;
    group_first <= first_pending;
  end

  always @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      lane_valid <= {LANES{1'b0}};
      token_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= moving & window & ~flush & marked_valid[0];
      lane_valid <= (moving & window & ~flush) ? marked_valid : {LANES{1'b0}};
      token_valid <= moving & ~window;
    end else if (flush) begin
      group_valid <= 1'b0;
      lane_valid <= {LANES{1'b0}};
    end
  end

  // latency credit events. A window is charged one group and its budget when it is taken; each group made
  // for it spends one, a group past the charge raises the charge to the four groups that a window can take,
  // and the end of the window refunds what was not spent.
  reg [2:0] spent;
  reg raised;

  wire [1:0] budget;
  wire made;
  wire raise_now;
  wire [2:0] allowed;
  wire spend_now;
  wire [2:0] spent_after;

  assign budget = pointer ? entry_budget[3:2] : entry_budget[1:0];
  assign made = window & marked_valid[0];
  assign raise_now = made & ~raised & (spent > {1'b0, budget});
  assign allowed = (raised | raise_now) ? 3'd4 : {1'b0, budget} + 3'd1;
  assign spend_now = made & (spent < allowed);
  assign spent_after = spent + {2'b00, spend_now};

  always @(posedge clk) begin
    if (reset | flush) begin
      spent <= 3'd0;
      raised <= 1'b0;
      spend <= 1'b0;
      raise <= 2'd0;
      refund <= 3'd0;
    end else if (moving) begin
      spent <= (done | ~window) ? 3'd0 : spent_after;
      raised <= (done | ~window) ? 1'b0 : raised | raise_now;
      spend <= spend_now;
      raise <= raise_now ? 2'd3 - budget : 2'd0;
      refund <= (window & done) ? allowed - spent_after : 3'd0;
    end else begin
      spend <= 1'b0;
      raise <= 2'd0;
      refund <= 3'd0;
    end
  end

  // groups for the forecast. A group right after one that stopped at an instruction still waiting for the
  // next window belongs to the wait, not to the window's size, so it is not counted.
  reg [2:0] groups;
  reg waited;

  wire counted;
  wire [2:0] groups_after;

  assign counted = marked_valid[0] & ~waited;
  assign groups_after = groups + {2'b00, counted};

  always @(posedge clk) begin
    if (reset | flush) begin
      groups <= 3'd0;
      waited <= 1'b0;
    end else if (moving) begin
      groups <= (done | ~window) ? 3'd0 : (groups_after == 3'd7) ? groups : groups_after;
      waited <= ~done & ~marked_valid[LANES-1];
    end
  end

  // group forecast: up at once to the extra groups of a window that was not dense, down by one after two
  // windows that needed fewer. It stays below three, so only a dense window has a budget of three.
  reg calm;
  wire [1:0] observed;
  wire sample;

  assign observed = (groups_after > 3'd2) ? 2'd2 : groups_after[1:0] - 2'd1;
  assign sample = moving & window & done & (groups_after != 3'd0) & (budget != 2'd3);

  always @(posedge clk) begin
    if (reset) begin
      forecast <= 2'd0;
      calm <= 1'b0;
    end else if (sample) begin
      if (observed >= forecast) begin
        forecast <= observed;
        calm <= 1'b0;
      end else if (calm) begin
        forecast <= forecast - 2'd1;
        calm <= 1'b0;
      end else begin
        calm <= 1'b1;
      end
    end
  end

endmodule
