module idu_fetch_buffer #(
  parameter DEPTH = 3,
  parameter OWED_LIMIT = 4
) (
  input clk,
  input reset,
  input scan_en,

  input fetch_valid,
  input fetch_type,
  input [47:0] fetch_addr,
  input [127:0] fetch_data,
  output fetch_ready,

  input redir_valid,
  input [47:0] redir_addr,

  input pop,
  input spend,
  input [1:0] raise,
  input [2:0] refund,
  input [1:0] forecast,

  output head_valid,
  output head_live,
  output head_packet,
  output head_first,
  output [3:0] head_offset,
  output [1:0] head_mode,
  output [1:0] head_budget,
  output [127:0] head_data,
  output [47:0] head_addr,
  output [15:0] head_prefix,
  output [15:0] head_rex,
  output [15:0] head_modrm_one,
  output [63:0] head_immediate_one,
  output [15:0] head_escape,
  output [15:0] head_vex,
  output [15:0] head_invalid,
  output [15:0] head_modrm_two,
  output [31:0] head_immediate_two,

  output look_valid,
  output look_live,
  output look_packet,
  output [127:0] look_data,
  output [15:0] look_prefix,
  output [15:0] look_rex,
  output [15:0] look_modrm_one,
  output [63:0] look_immediate_one,
  output [15:0] look_escape,
  output [15:0] look_vex,
  output [15:0] look_invalid,
  output [15:0] look_modrm_two,
  output [31:0] look_immediate_two
);

  // entry: data, byte classes or packet address, control
  localparam CLASSES = 208;
  localparam CONTROL = 10;
  localparam WIDTH = 128 + CLASSES + CONTROL;

  localparam [3:0] MODE_WRITE = 4'd2;

  // stream state
  reg active;
  reg [43:0] expected;
  reg first_pending;
  reg [3:0] offset;
  reg held;
  reg [1:0] mode;

  // queue state
  reg [2:0] count;
  reg [DEPTH-1:0] live;
  wire [DEPTH*WIDTH-1:0] stored;
  reg ready_sparse_taken;
  reg ready_dense_taken;
  reg [4:0] credit;
  reg [1:0] budget_taken;
  reg [DEPTH-1:0] dense_entry;
  reg [1:0] taken_slot;
  wire dense_taken;
  wire push;
  wire ready;

  // byte classes of the link
  wire [15:0] prefix;
  wire [15:0] rex;
  wire [15:0] modrm_one;
  wire [63:0] immediate_one;
  wire [15:0] escape;
  wire [15:0] vex;
  wire [15:0] invalid;
  wire [15:0] modrm_two;
  wire [31:0] immediate_two;
  wire [15:0] single;

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_byte
      idu_predecode u_predecode (
        .value(fetch_data[8*i+7:8*i]),
        .m64(mode[0]),
        .prefix(prefix[i]),
        .rex(rex[i]),
        .modrm_one(modrm_one[i]),
        .immediate_one(immediate_one[4*i+3:4*i]),
        .escape(escape[i]),
        .vex(vex[i]),
        .invalid(invalid[i]),
        .modrm_two(modrm_two[i]),
        .immediate_two(immediate_two[2*i+1:2*i]),
        .single(single[i])
      );
    end
  endgenerate

  // at least 1 to 4 of four bits, then 1 to 8 of eight
  function [3:0] four;
    input [3:0] bits;
    begin
      four[0] = |bits;
      four[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2]) |
                (bits[1] & bits[3]) | (bits[2] & bits[3]);
      four[2] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3]) |
                (bits[1] & bits[2] & bits[3]);
      four[3] = &bits;
    end
  endfunction

  function [7:0] eight;
    input [3:0] low;
    input [3:0] high;
    integer n;
    integer a;
    reg [4:0] low_at_least;
    reg [4:0] high_at_least;
    begin
      low_at_least = {low, 1'b1};
      high_at_least = {high, 1'b1};
      for (n = 1; n <= 8; n = n + 1) begin
        eight[n-1] = 1'b0;
        for (a = 0; a <= 4; a = a + 1)
          if ((n - a >= 0) && (n - a <= 4))
            eight[n-1] = eight[n-1] | (low_at_least[a] & high_at_least[n-a]);
      end
    end
  endfunction

  // at least 1 to 4 in the sum of two at-least counts, saturated at four
  function [3:0] sum_four;
    input [3:0] first;
    input [3:0] second;
    reg [7:0] total;
    begin
      total = eight(first, second);
      sum_four = total[3:0];
    end
  endfunction

  // thirteen or more starts need at least nine one-byte instructions
  wire [7:0] low_half;
  wire [7:0] high_half;
  wire nine;

  assign low_half = eight(four(single[3:0]), four(single[7:4]));
  assign high_half = eight(four(single[11:8]), four(single[15:12]));
  assign nine = (low_half[0] & high_half[7]) | (low_half[1] & high_half[6]) | (low_half[2] & high_half[5]) |
                (low_half[3] & high_half[4]) | (low_half[4] & high_half[3]) | (low_half[5] & high_half[2]) |
                (low_half[6] & high_half[1]) | (low_half[7] & high_half[0]);
  // Thirteen starts leave at most three bytes of the window that start nothing, and the last start lies
  // in bytes 12 to 15. Two lower bounds on those bytes refute a window that the one-byte count alone
  // would call dense.
  //
  // A long byte before byte 12 (one that would start five bytes or more) starts nothing, nor do the
  // one-byte instructions right before it, since none of them can reach it.
  //
  // In a run of bytes that are not one-byte instructions, every start but the last of the window is
  // followed by a byte that starts nothing, so a run of r bytes holds at least (r + 1) / 2 of them, one
  // less in the run that holds the last start.
  wire wide;
  wire [13:0] long_opcode;
  wire [11:0] long;
  wire [47:0] cost;
  wire [15:0] other;
  wire [20:0] padded;
  wire [15:0] pair;
  wire refuted_long;
  wire refuted_runs;
  wire refuted;

  assign wide = mode[0] | mode[1];
  assign other = ~single;
  assign padded = {other, 5'd0};

  generate
    for (i = 0; i < 14; i = i + 1) begin : g_long_opcode
      wire [1:0] next_mod;
      wire [1:0] after_mod;
      wire three_map;
      wire control_move;
      wire far;
      reg wide_immediate;

      assign next_mod = fetch_data[8*i+15:8*i+14];
      assign after_mod = fetch_data[8*i+23:8*i+22];
      assign three_map = (fetch_data[8*i+15:8*i+8] == 8'h38) | (fetch_data[8*i+15:8*i+8] == 8'h3A);
      assign control_move = fetch_data[8*i+15:8*i+10] == 6'b001000;

      // opcodes with a 4-byte immediate or offset at 32 or 64 bits, decoded from the byte itself rather than
      // from its immediate class, which keeps the link path short
      always @(*) begin
        casez (fetch_data[8*i+7:8*i])
          8'b00??_?101, 8'h68, 8'h69, 8'h81, 8'hA9, 8'hC7, 8'b1011_1???, 8'b1010_00??, 8'hE8, 8'hE9:
            wide_immediate = 1'b1;
          default:
            wide_immediate = 1'b0;
        endcase
      end

      assign far = ~mode[0] & ((fetch_data[8*i+7:8*i] == 8'h9A) | (fetch_data[8*i+7:8*i] == 8'hEA));
      assign long_opcode[i] = (wide & wide_immediate) | far | (wide & modrm_one[i] & ~vex[i] & (next_mod == 2'd2)) |
                              (escape[i] & ~three_map &
                               ((modrm_two[i+1] & ~control_move & (after_mod == 2'd2)) |
                                (wide & (immediate_two[2*i+3:2*i+2] == 2'd2))));
    end

    // a prefix that leaves the sizes alone keeps a long opcode behind it long
    for (i = 0; i < 12; i = i + 1) begin : g_long
      wire sizes;
      wire [2:0] run;

      assign sizes = (fetch_data[8*i+7:8*i] == 8'h66) | (fetch_data[8*i+7:8*i] == 8'h67);
      assign long[i] = long_opcode[i] | (prefix[i] & ~sizes & long_opcode[i+1]);

      if (i == 0) begin : g_none
        assign run = 3'd0;
      end else if (i == 1) begin : g_one
        assign run = {2'b00, single[0]};
      end else if (i == 2) begin : g_two
        assign run = {1'b0, single[1] & single[0], single[1] & ~single[0]};
      end else begin : g_three
        assign run = single[i-1] ? (single[i-2] ? (single[i-3] ? 3'd3 : 3'd2) : 3'd1) : 3'd0;
      end

      // at least 1 to 4 bytes that start nothing
      assign cost[4*i+3:4*i] = {4{long[i]}} & {run == 3'd3, run >= 3'd2, run >= 3'd1, 1'b1};
    end

    // bytes at an even offset into their run, counted up to offset 4; bytes before the window end a run
    for (i = 0; i < 16; i = i + 1) begin : g_pair
      wire [4:0] back;

      assign back = padded[i+4:i];
      assign pair[i] = other[i] & (~back[4] | (back[4] & back[3] & ~back[2]) |
                                   (back[4] & back[3] & back[2] & back[1] & ~back[0]));
    end
  endgenerate

  // the sums are formed as at-least counts in a tree, as the one-byte count is, to keep the link path short
  wire [3:0] cost_pair [0:5];
  wire [3:0] cost_all;
  wire [7:0] pair_low;
  wire [7:0] pair_high;

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_cost_pair
      assign cost_pair[i] = sum_four(cost[8*i+3:8*i], cost[8*i+7:8*i+4]);
    end
  endgenerate

  // Bytes 12 to 15 hold bytes that start nothing too, since an instruction that starts there and is not a
  // one-byte instruction covers the next byte, and a long one covers the rest of the window.
  reg [1:0] tail;
  wire [3:0] tail_cost;

  always @(*) begin
    casez ({other[12], long_opcode[12], other[13], long_opcode[13], other[14]})
      5'b0_?_0_?_0: tail = 2'd0;
      5'b1_1_1_1_1: tail = 2'd3;
      5'b0_?_1_1_1, 5'b1_?_0_?_1, 5'b1_?_1_0_1, 5'b1_0_1_1_1, 5'b1_1_1_?_0: tail = 2'd2;
      default: tail = 2'd1;
    endcase
  end

  assign tail_cost = {1'b0, tail == 2'd3, tail[1], tail != 2'd0};
  assign pair_low = eight(four(pair[3:0]), four(pair[7:4]));
  assign pair_high = eight(four(pair[11:8]), four(pair[15:12]));

  // The flag would settle about 600 ps behind the link's input delay, so the window's counts are registered
  // at the transfer and the flag is formed from them in the next cycle, where only the credit, the ready
  // select and the entries' dense bits use it.
  reg dense_candidate;
  reg [23:0] cost_taken;
  reg [3:0] tail_taken;
  reg [4:0] pair_low_taken;
  reg [4:0] pair_high_taken;
  wire [3:0] cost_taken_four [0:2];

  always @(posedge clk) begin
    if (reset | redir_valid)
      dense_candidate <= 1'b0;
    else
      dense_candidate <= push & ~fetch_type & nine;
  end

  always @(posedge clk) begin
    cost_taken <= {cost_pair[5], cost_pair[4], cost_pair[3], cost_pair[2], cost_pair[1], cost_pair[0]};
    tail_taken <= tail_cost;
    pair_low_taken <= pair_low[4:0];
    pair_high_taken <= pair_high[4:0];
  end

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_cost_four
      assign cost_taken_four[i] = sum_four(cost_taken[8*i+3:8*i], cost_taken[8*i+7:8*i+4]);
    end
  endgenerate

  assign cost_all = sum_four(sum_four(cost_taken_four[0], cost_taken_four[1]),
                             sum_four(cost_taken_four[2], tail_taken));
  assign refuted_long = cost_all[3];
  assign refuted_runs = pair_low_taken[4] | (pair_low_taken[3] & pair_high_taken[0]) |
                        (pair_low_taken[2] & pair_high_taken[1]) | (pair_low_taken[1] & pair_high_taken[2]) |
                        (pair_low_taken[0] & pair_high_taken[3]) | pair_high_taken[4];
  assign refuted = refuted_long | refuted_runs;

  // the window taken in the last cycle was dense
  assign dense_taken = dense_candidate & ~refuted;


  // a window that is not dense is budgeted the forecast
  wire [1:0] budget;

  assign budget = forecast;

  // link capture
  wire match;
  wire window_taken;
  wire packet_taken;
  wire [1:0] entry_mode;
  wire [CLASSES-1:0] side;
  wire [WIDTH-1:0] link_entry;

  assign match = fetch_addr[47:4] == expected;
  assign window_taken = ~fetch_type & active & match & ~redir_valid;
  assign packet_taken = fetch_type;
  assign push = fetch_valid & fetch_ready & (window_taken | packet_taken);

  // a mode write takes effect here, so every later window carries the new mode
  assign entry_mode = (fetch_type & (fetch_addr[3:0] == MODE_WRITE)) ? fetch_data[1:0] : mode;
  assign side = fetch_type ? {{(CLASSES-48){1'b0}}, fetch_addr} :
                {immediate_two, modrm_two, invalid, vex, escape, immediate_one, modrm_one, rex, prefix};
  assign link_entry = {budget, entry_mode, offset, first_pending, fetch_type, side, fetch_data};

  // a redirect seen during reset is kept to its end, counted from the reset's first edge
  reg reset_previous;

  always @(posedge clk) begin
    reset_previous <= reset;
    held <= reset & (redir_valid | (held & reset_previous));
  end

  // stream state
  always @(posedge clk) begin
    if (redir_valid) begin
      active <= 1'b1;
      offset <= redir_addr[3:0];
      first_pending <= 1'b1;
    end else if (reset & ~(held & reset_previous)) begin
      active <= 1'b0;
      first_pending <= 1'b0;
    end else if (push & packet_taken) begin
      active <= 1'b0;
    end else if (push) begin
      first_pending <= 1'b0;
    end
  end

  // the late push reaches the expected line through its clock gate only
  wire expected_gated_clk;

  idu_clock_gate u_expected_gate (
    .clk(clk),
    .enable(reset | redir_valid | (push & ~packet_taken)),
    .test_enable(scan_en),
    .gated_clk(expected_gated_clk)
  );

  always @(posedge expected_gated_clk) begin
    if (redir_valid)
      expected <= redir_addr[47:4];
    else if (~reset)
      expected <= expected + 44'd1;
  end

  always @(posedge clk) begin
    if (reset)
      mode <= 2'b11;
    else if (push)
      mode <= entry_mode;
  end

  // shift queue, head at entry 0
  wire [2:0] base;
  wire [DEPTH-1:0] load;
  wire [DEPTH-1:0] gated_clk;
  wire [DEPTH-1:0] packet_bit;
  wire [DEPTH-1:0] next_live;
  wire [DEPTH-1:0] written_any;

  assign base = count - {2'b00, pop};

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg [WIDTH-1:0] value;
      wire [WIDTH-1:0] shifted;
      wire shifted_live;
      wire shifted_packet;
      wire written;
      wire next_packet;

      if (i == DEPTH - 1) begin : g_last
        assign shifted = link_entry;
        assign shifted_live = 1'b0;
        assign shifted_packet = 1'b0;
      end else begin : g_inner
        assign shifted = stored[(i+1)*WIDTH +: WIDTH];
        assign shifted_live = live[i+1];
        assign shifted_packet = packet_bit[i+1];
      end

      assign load[i] = base == i;
      assign written = ready & load[i];
      assign written_any[i] = written;
      assign stored[i*WIDTH +: WIDTH] = value;
      assign packet_bit[i] = value[128+CLASSES];

      idu_clock_gate u_gate (
        .clk(clk),
        .enable(reset | pop | written),
        .test_enable(scan_en),
        .gated_clk(gated_clk[i])
      );

      always @(posedge gated_clk[i]) begin
        value <= load[i] ? link_entry : shifted;
      end

      // a redirect empties every window slot in place and keeps the packets
      assign next_packet = written ? fetch_type : pop ? shifted_packet : packet_bit[i];
      assign next_live[i] = (written | (pop ? shifted_live : live[i])) & (next_packet | ~redir_valid);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      live <= {DEPTH{1'b0}};
    end else begin
      count <= base + {2'b00, push};
      live <= next_live;
    end
  end

  // The entries' dense bits are registers of their own, shifted with the entries. The flag of a window
  // is known a cycle after its transfer, so it is written then, into the slot that the window has
  // reached, and the head takes it straight from the flag in that cycle.
  wire [1:0] dense_slot;
  wire dense_write;

  assign dense_slot = taken_slot - {1'b0, pop};
  assign dense_write = dense_taken & ~(pop & (taken_slot == 2'd0));

  always @(posedge clk) begin
    taken_slot <= base[1:0];
  end

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_dense
      wire shifted_dense;

      if (i == DEPTH - 1) begin : g_last
        assign shifted_dense = 1'b0;
      end else begin : g_inner
        assign shifted_dense = dense_entry[i+1];
      end

      always @(posedge clk) begin
        if (reset)
          dense_entry[i] <= 1'b0;
        else if (dense_write & (dense_slot == i))
          dense_entry[i] <= 1'b1;
        else if (reset | pop | written_any[i])
          dense_entry[i] <= load[i] ? 1'b0 : shifted_dense;
      end
    end
  endgenerate

  // latency credit, the marker groups still owed to the windows taken: one and the budget for each window,
  // less the groups made, plus a raise for a window found larger than its charge
  //
  // The dense flag of a window is formed in the cycle after its transfer, so credit and ready are written
  // as for a window that is not dense, ready also as for one that is, and the flag adds the rest of a
  // dense window's charge to the credit and picks the ready a cycle later.
  wire [4:0] credit_now;
  wire [4:0] owed_base;
  wire [4:0] owed_sparse;
  wire [4:0] owed_dense;
  wire ready_none;
  wire ready_packet;
  wire ready_sparse;
  wire ready_dense;

  // a dense window is charged four groups, the others one and their budget
  assign credit_now = credit + (dense_taken ? {3'd0, 2'd3 - budget_taken} : 5'd0);
  assign owed_base = (credit_now + {3'd0, raise} < {4'd0, spend} + {2'd0, refund}) ? 5'd0 :
                     credit_now + {3'd0, raise} - {4'd0, spend} - {2'd0, refund};
  assign owed_sparse = owed_base + 5'd1 + {3'd0, budget};
  assign owed_dense = owed_base + 5'd4;

  // a new window may itself take four groups, so it is taken only while at most OWED_LIMIT are owed
  assign ready_none = (base < DEPTH) & (owed_base <= OWED_LIMIT);
  assign ready_packet = (base < DEPTH - 1) & (owed_base <= OWED_LIMIT);
  assign ready_sparse = (base < DEPTH - 1) & (owed_sparse <= OWED_LIMIT);
  assign ready_dense = (base < DEPTH - 1) & (owed_dense <= OWED_LIMIT);

  always @(posedge clk) begin
    budget_taken <= budget;
  end

  always @(posedge clk) begin
    if (reset) begin
      credit <= 5'd0;
      ready_sparse_taken <= 1'b1;
      ready_dense_taken <= 1'b1;
    end else if (redir_valid) begin
      credit <= 5'd0;
      ready_sparse_taken <= push ? (base < DEPTH - 1) : (base < DEPTH);
      ready_dense_taken <= push ? (base < DEPTH - 1) : (base < DEPTH);
    end else begin
      credit <= (push & ~fetch_type) ? owed_sparse : owed_base;
      ready_sparse_taken <= push ? (fetch_type ? ready_packet : ready_sparse) : ready_none;
      ready_dense_taken <= push ? ready_dense : ready_none;
    end
  end

  assign ready = dense_taken ? ready_dense_taken : ready_sparse_taken;
  assign fetch_ready = ready & ~reset;

  // head and lookahead
  wire [WIDTH-1:0] head;
  wire [WIDTH-1:0] look;

  assign head = stored[WIDTH-1:0];
  assign look = stored[2*WIDTH-1:WIDTH];

  assign head_valid = count != 3'd0;
  assign head_live = live[0];
  assign head_packet = head[128+CLASSES];
  assign head_first = head[128+CLASSES+1];
  assign head_offset = head[128+CLASSES+5:128+CLASSES+2];
  assign head_mode = head[128+CLASSES+7:128+CLASSES+6];
  // extra marker groups budgeted for the window, three for a dense one and the budget taken with it for
  // others, combined here because the dense flag is known a cycle after the transfer
  assign head_budget = (dense_entry[0] | (dense_taken & (taken_slot == 2'd0))) ? 2'd3 :
                       head[128+CLASSES+9:128+CLASSES+8];
  assign head_data = head[127:0];
  assign head_addr = head[175:128];
  assign head_prefix = head[143:128];
  assign head_rex = head[159:144];
  assign head_modrm_one = head[175:160];
  assign head_immediate_one = head[239:176];
  assign head_escape = head[255:240];
  assign head_vex = head[271:256];
  assign head_invalid = head[287:272];
  assign head_modrm_two = head[303:288];
  assign head_immediate_two = head[335:304];

  assign look_valid = count > 3'd1;
  assign look_live = live[1];
  assign look_packet = look[128+CLASSES];
  assign look_data = look[127:0];
  assign look_prefix = look[143:128];
  assign look_rex = look[159:144];
  assign look_modrm_one = look[175:160];
  assign look_immediate_one = look[239:176];
  assign look_escape = look[255:240];
  assign look_vex = look[271:256];
  assign look_invalid = look[287:272];
  assign look_modrm_two = look[303:288];
  assign look_immediate_two = look[335:304];

endmodule
