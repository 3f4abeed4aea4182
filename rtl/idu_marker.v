module idu_marker #(
  parameter LANES = 4,
  parameter GROUPS = (16 + LANES - 1) / LANES
) (
  input clk,
  input reset,
  input scan_en,
  input flush,
  input advance,

  input [1:0] fill,
  input [31:0] inject,
  input completing,
  input completing_entry,
  input [511:0] next,
  input [31:0] mark,
  input [31:0] leaves_alone,
  input [31:0] leaves_after,
  input [511:0] next_after,
  input [31:0] mark_after,
  input [1:0] entry_packet,

  output reg [1:0] entry_valid,
  output reg pointer,

  output reg group_valid,
  output reg [LANES-1:0] lane_valid,
  output reg [16*LANES-1:0] lane_start,
  output reg group_entry,
  output reg group_first,
  output reg token_valid,

  output made,
  output finish,
  output closing,
  output [2:0] left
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

  // A start that needs the next window's bytes is taken into a lane only while LA writes that window,
  // whose entry then holds the start's record and length. The start is kept as pending, and the next
  // cycle steps it once through the completed length before the lanes.
  wire [511:0] step_next;
  wire [31:0] takes;
  wire [31:0] holds;
  wire [31:0] ends;

  genvar e;
  genvar x;
  genvar k;
  genvar m;
  genvar t;

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_effective
      wire after_valid;
      wire after_written;

      assign after_valid = entry_valid[1-e];
      assign after_written = completing & (completing_entry == 1 - e);

      for (x = 0; x < 16; x = x + 1) begin : g_position
        wire own;
        wire [15:0] length;

        assign own = mark[16*e+x];
        assign length = own ? next[256*e+16*x +: 16] :
                        after_valid ? next_after[256*(1-e)+16*x +: 16] :
                        after_written ? 16'd0 : next[256*e+16*x +: 16];

        assign step_next[256*e+16*x +: 16] = length;
        assign takes[16*e+x] = own | (after_valid ? mark_after[16*(1-e)+x] : after_written);
        assign holds[16*e+x] = ~own & ~after_valid & after_written;

        // no start after this one inside the window
        if (x == 15) begin : g_last
          assign ends[16*e+x] = ~length[0];
        end else begin : g_inner
          assign ends[16*e+x] = ~|length[15-x:0];
        end
      end
    end
  endgenerate

  reg [31:0] start;
  reg stale;
  reg pending;
  reg first_pending;

  // start-to-start loop
  wire [31:0] resolved_low;
  wire [31:0] resolved_high;
  wire [31:0] first_start;
  wire [32*(LANES+1)-1:0] chain;
  wire [32*LANES-1:0] carry;
  wire [16*LANES-1:0] marked;
  wire [32*LANES-1:0] held;
  wire [LANES-1:0] marked_valid;

  // a pending start is incomplete in its own entry and the next entry is there, so it steps through the
  // completed length alone
  assign resolved_low = step(start[15:0], next_after[511:256]);
  assign resolved_high = step(start[31:16], next_after[255:0]);
  assign first_start = stale ? 32'd0 : pending ? {resolved_low[31:16], resolved_high[31:16]} : start;
  assign chain[31:0] = first_start;

  genvar j;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_step
      wire [31:0] low;
      wire [31:0] high;
      wire [15:0] here;

      assign low = step(chain[32*j+15:32*j], step_next[255:0]);
      assign high = step(chain[32*j+31:32*j+16], step_next[511:256]);
      assign chain[32*j+63:32*j+32] = {high[15:0], low[15:0]};
      assign carry[32*j+31:32*j] = {low[31:16], high[31:16]};

      // lane j takes the j-th start when it can be taken
      assign here = (chain[32*j+15:32*j] & takes[15:0]) | (chain[32*j+31:32*j+16] & takes[31:16]);
      assign marked[16*j+15:16*j] = here;
      assign marked_valid[j] = |here;
      assign held[32*j+31:32*j] = chain[32*j+31:32*j] & holds;
    end
  endgenerate

  reg [31:0] carried;
  reg [31:0] kept;
  integer lane;

  always @(*) begin
    carried = 32'd0;
    kept = 32'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      carried = carried | carry[32*lane +: 32];
      kept = kept | held[32*lane +: 32];
    end
  end

  wire [31:0] start_next;
  wire done;

  assign start_next = chain[32*LANES+31:32*LANES] | carried | kept;
  assign done = ~|chain[32*LANES+31:32*LANES];

  // The same end of the window, found early for the latency credit from registers alone. A start that
  // needs the next window is the window's last and ends it whenever the next entry is there or being
  // written, so each entry's reach is formed for both cases and picked last. onward is a step from one
  // position to another through a complete start and twice two such steps; one to five hold the
  // positions whose chain leaves the window within that many steps.
  wire [1:0] ends_here;

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_reach
      wire [255:0] onward;
      wire [255:0] twice;
      wire late;

      assign late = entry_valid[1-e] | (completing & (completing_entry == 1 - e));

      // an incomplete start points at itself, so the steps ahead come from complete starts alone
      for (x = 0; x < 16; x = x + 1) begin : g_step
        for (k = 0; k < 16; k = k + 1) begin : g_to
          if (k > x) begin : g_ahead
            assign onward[16*x+k] = next[256*e+16*x+k-x];
          end else begin : g_behind
            assign onward[16*x+k] = 1'b0;
          end
        end
      end

      for (x = 0; x < 16; x = x + 1) begin : g_twice
        for (k = 0; k < 16; k = k + 1) begin : g_to
          wire [15:0] through;

          for (m = 0; m < 16; m = m + 1) begin : g_through
            assign through[m] = onward[16*x+m] & onward[16*m+k];
          end
          assign twice[16*x+k] = |through;
        end
      end

      // reach with the next entry absent (0) and present (1)
      for (t = 0; t < 2; t = t + 1) begin : g_case
        wire [15:0] one;
        wire [15:0] two;
        wire [15:0] three;
        wire [15:0] four;
        wire [15:0] five;

        for (x = 0; x < 16; x = x + 1) begin : g_position
          assign one[x] = (t == 1) ? leaves_after[16*e+x] : leaves_alone[16*e+x];
          assign two[x] = one[x] | |(onward[16*x +: 16] & one);
          assign four[x] = two[x] | |(twice[16*x +: 16] & two);
          assign three[x] = one[x] | |(onward[16*x +: 16] & two);
          assign five[x] = one[x] | |(onward[16*x +: 16] & four);
        end
      end

      wire [15:0] reach_absent;
      wire [15:0] reach_present;

      if (LANES == 3) begin : g_three
        assign reach_absent = g_case[0].three;
        assign reach_present = g_case[1].three;
      end else if (LANES == 4) begin : g_four
        assign reach_absent = g_case[0].four;
        assign reach_present = g_case[1].four;
      end else begin : g_five
        assign reach_absent = g_case[0].five;
        assign reach_present = g_case[1].five;
      end

      // the next entry's state is the latest input, so it picks between the two ends
      wire end_absent;
      wire end_present;

      // read from the start register and the pending step apart, ahead of the first start's select,
      // which drives the lanes
      wire [15:0] stepped;

      if (e == 0) begin : g_low
        assign stepped = resolved_high[31:16];
      end else begin : g_high
        assign stepped = resolved_low[31:16];
      end

      assign end_absent = stale | (pending ? ~|(stepped & ~reach_absent) : ~|(start[16*e +: 16] & ~reach_absent));
      assign end_present = stale | (pending ? ~|(stepped & ~reach_present) : ~|(start[16*e +: 16] & ~reach_present));
      assign ends_here[e] = late ? end_present : end_absent;
    end
  endgenerate

  wire done_early;

  assign done_early = &ends_here;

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

  // start register, behind its own clock gate. A redirect marks the register stale instead of clearing
  // it, which keeps the redirect input out of the start-to-start loop, and the next write clears the mark.
  wire start_write;
  wire start_gated_clk;

  assign start_write = moving | pending | (advance & (inject != 32'd0));

  idu_clock_gate u_start_gate (
    .clk(clk),
    .enable(reset | start_write),
    .test_enable(scan_en),
    .gated_clk(start_gated_clk)
  );

  always @(posedge start_gated_clk) begin
    if (reset)
      start <= 32'd0;
    else if (moving)
      start <= start_next | inject;
    else if (pending)
      start <= first_start;
    else
      start <= inject;
  end

  always @(posedge clk) begin
    if (reset | flush)
      stale <= 1'b1;
    else if (start_write)
      stale <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset | flush)
      pending <= 1'b0;
    else if (moving)
      pending <= |kept;
    else
      pending <= 1'b0;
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

  // latency credit: each window is charged GROUPS when it is taken, a group made returns one, and the
  // window's end returns what is left of its charge
  localparam [2:0] CHARGE = GROUPS;

  reg [2:0] spent;

  wire counted;

  assign counted = moving & window & marked_valid[0] & (spent < CHARGE);
  assign made = counted;
  assign finish = moving & window & done_early;
  assign closing = entry_valid[pointer] & window & done_early;
  assign left = CHARGE - spent;

  always @(posedge clk) begin
    if (reset | flush)
      spent <= 3'd0;
    else if (moving)
      spent <= (done | ~window) ? 3'd0 : spent + {2'b00, counted};
  end

endmodule
