module idu_fetch_buffer #(
  parameter DEPTH = 3,
  parameter LANES = 4,
  parameter GROUPS = (16 + LANES - 1) / LANES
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
  input made,
  input finish,
  input closing,
  input [2:0] left,

  output head_valid,
  output head_live,
  output head_packet,
  output head_first,
  output reg head_open,
  output [3:0] head_offset,
  output [1:0] head_mode,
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
  output [31:0] head_immediate_two
);

  // entry: data, byte classes or packet address, control
  localparam CLASSES = 208;
  localparam CONTROL = 8;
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
        .immediate_two(immediate_two[2*i+1:2*i])
      );
    end
  endgenerate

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
  assign link_entry = {entry_mode, offset, first_pending, fetch_type, side, fetch_data};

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
  wire [DEPTH-1:0] first_bit;
  wire [DEPTH-1:0] next_live;
  wire [DEPTH-1:0] next_window;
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
      assign first_bit[i] = value[128+CLASSES+1];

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
      assign next_window[i] = ~next_packet;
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

  // the head is a window that continues the stream, kept in a register of its own for the marker's
  // early end of window, which sets fetch_ready
  wire [2:0] count_after;
  wire first_after;

  assign count_after = base + {2'b00, push};
  assign first_after = written_any[0] ? first_pending : pop ? first_bit[1] : first_bit[0];

  always @(posedge clk) begin
    if (reset)
      head_open <= 1'b0;
    else
      head_open <= (count_after != 3'd0) & next_live[0] & next_window[0] & ~first_after;
  end

  // Latency credit, the marker groups still owed to the windows taken. A window is charged GROUPS, the
  // most that it can need, and the marker returns one for each group made and the rest of the charge at
  // the window's end. The marker finds that end early in the cycle, so the window it is working on counts
  // as exactly the group it makes now. A window is taken while at most GROUPS + 1 groups are owed, which
  // holds every window to (GROUPS + 1) + GROUPS + 1 cycles after its transfer and is met every cycle by a
  // stream of at most LANES starts a window, where the windows owed are the one taken in the last cycle
  // and the one the marker finishes now.
  localparam [4:0] LIMIT = GROUPS + 1;

  reg [4:0] owed;

  wire [4:0] owed_after;
  wire [4:0] owed_finished;

  assign owed_after = finish ? owed - {2'b00, left} : owed - {4'd0, made};
  assign owed_finished = owed - {2'b00, left} + 5'd1;

  always @(posedge clk) begin
    if (reset | redir_valid)
      owed <= 5'd0;
    else
      owed <= owed_after + ((push & ~fetch_type) ? GROUPS[4:0] : 5'd0);
  end

  // a window that ends now returns at least as much as it makes, so its end can only raise ready
  wire ready_owed;
  wire ready_finished;

  assign ready_owed = ~reset & (count < DEPTH) & (owed <= LIMIT);
  assign ready_finished = ~reset & (count < DEPTH) & (owed_finished <= LIMIT);
  assign ready = ready_owed | (closing & ready_finished);
  assign fetch_ready = ready;

  // head
  wire [WIDTH-1:0] head;

  assign head = stored[WIDTH-1:0];

  assign head_valid = count != 3'd0;
  assign head_live = live[0];
  assign head_packet = head[128+CLASSES];
  assign head_first = head[128+CLASSES+1];
  assign head_offset = head[128+CLASSES+5:128+CLASSES+2];
  assign head_mode = head[128+CLASSES+7:128+CLASSES+6];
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

endmodule
