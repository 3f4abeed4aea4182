module idu_length (
  input clk,
  input reset,
  input scan_en,
  input flush,
  input advance,

  input head_valid,
  input head_live,
  input head_packet,
  input head_first,
  input [3:0] head_offset,
  input [1:0] head_mode,
  input [1:0] head_budget,
  input [127:0] head_data,
  input [47:0] head_addr,
  input [15:0] head_prefix,
  input [15:0] head_rex,
  input [15:0] head_modrm_one,
  input [63:0] head_immediate_one,
  input [15:0] head_escape,
  input [15:0] head_vex,
  input [15:0] head_invalid,
  input [15:0] head_modrm_two,
  input [31:0] head_immediate_two,

  input look_valid,
  input look_live,
  input look_packet,
  input [127:0] look_data,
  input [15:0] look_prefix,
  input [15:0] look_rex,
  input [15:0] look_modrm_one,
  input [63:0] look_immediate_one,
  input [15:0] look_escape,
  input [15:0] look_vex,
  input [15:0] look_invalid,
  input [15:0] look_modrm_two,
  input [31:0] look_immediate_two,

  output pop,

  input [1:0] entry_valid,
  input pointer,
  output [1:0] fill,
  output [31:0] inject,

  output [511:0] next,
  output [31:0] mark,
  output [1:0] entry_packet,
  output [3:0] entry_budget,

  input read_entry,
  output [247:0] read_bytes,
  output [639:0] read_record,
  output [1:0] read_mode
);

  localparam BODY = 48;
  localparam ELEMENT = BODY + 11;

  genvar x;
  genvar e;

  // the span: this window and the first fifteen bytes of the next, zero past it
  wire [319:0] bytes;
  wire [39:0] prefix;
  wire [39:0] rex;
  wire [39:0] modrm_one;
  wire [159:0] immediate_one;
  wire [39:0] escape;
  wire [39:0] vex;
  wire [39:0] invalid;
  wire [39:0] modrm_two;
  wire [79:0] immediate_two;

  assign bytes = {72'd0, look_data[119:0], head_data};
  assign prefix = {9'd0, look_prefix[14:0], head_prefix};
  assign rex = {9'd0, look_rex[14:0], head_rex};
  assign modrm_one = {9'd0, look_modrm_one[14:0], head_modrm_one};
  assign immediate_one = {36'd0, look_immediate_one[59:0], head_immediate_one};
  assign escape = {9'd0, look_escape[14:0], head_escape};
  assign vex = {9'd0, look_vex[14:0], head_vex};
  assign invalid = {9'd0, look_invalid[14:0], head_invalid};
  assign modrm_two = {9'd0, look_modrm_two[14:0], head_modrm_two};
  assign immediate_two = {18'd0, look_immediate_two[29:0], head_immediate_two};

  wire m64;
  wire d32;
  wire have_look;
  wire finished;

  assign m64 = head_mode[0];
  assign d32 = head_mode[1];
  assign have_look = look_valid & look_live & ~look_packet;
  assign finished = look_valid & look_packet;

  // each byte as a ModRM byte
  wire [39:0] sib_at;
  wire [119:0] disp_at;
  wire [79:0] short_disp_at;

  generate
    for (x = 0; x < 39; x = x + 1) begin : g_modrm
      wire [1:0] mode_bits;
      wire [2:0] rm;
      wire base_5;

      assign mode_bits = bytes[8*x+7:8*x+6];
      assign rm = bytes[8*x+2:8*x];
      assign base_5 = bytes[8*x+10:8*x+8] == 3'd5;

      assign sib_at[x] = (mode_bits != 2'd3) & (rm == 3'd4);
      assign disp_at[3*x+2:3*x] = (mode_bits == 2'd1) ? 3'd1 :
                                  (mode_bits == 2'd2) ? 3'd4 :
                                  ((mode_bits == 2'd0) & ((rm == 3'd5) | ((rm == 3'd4) & base_5))) ? 3'd4 : 3'd0;
      assign short_disp_at[2*x+1:2*x] = (mode_bits == 2'd1) ? 2'd1 :
                                        (mode_bits == 2'd2) ? 2'd2 :
                                        ((mode_bits == 2'd0) & (rm == 3'd6)) ? 2'd2 : 2'd0;
    end
  endgenerate

  assign sib_at[39] = 1'b0;
  assign disp_at[119:117] = 3'd0;
  assign short_disp_at[79:78] = 2'd0;

  // each byte as the first opcode byte
  wire [31*ELEMENT-1:0] level0;

  generate
    for (x = 0; x < 31; x = x + 1) begin : g_opcode
      wire [BODY-1:0] body;
      wire [5:0] flags;
      wire segment;
      wire [7:0] value;
      wire rex_before;
      wire [3:0] rex_value;

      assign value = bytes[8*x+7:8*x];

      if (x == 0) begin : g_first
        assign rex_before = 1'b0;
        assign rex_value = 4'd0;
      end else begin : g_other
        assign rex_before = rex[x-1];
        assign rex_value = bytes[8*x-5:8*x-8];
      end

      idu_opcode u_opcode (
        .m64(m64),
        .bytes(bytes[8*x+39:8*x]),
        .escape(escape[x]),
        .vex(vex[x]),
        .modrm_one(modrm_one[x]),
        .immediate_one(immediate_one[4*x+3:4*x]),
        .invalid(invalid[x]),
        .modrm_two(modrm_two[x+1]),
        .immediate_two(immediate_two[2*x+3:2*x+2]),
        .sib_after(sib_at[x+5:x+1]),
        .disp_after(disp_at[3*x+17:3*x+3]),
        .short_disp_after(short_disp_at[2*x+11:2*x+2]),
        .structural(body[2:0]),
        .has_modrm(body[3]),
        .sib(body[4]),
        .disp(body[7:5]),
        .short_disp(body[9:8]),
        .immediate_fixed(body[12:10]),
        .immediate_kind(body[15:13]),
        .stop(body[16]),
        .software(body[17]),
        .lookup(body[18]),
        .index(body[28:19]),
        .modrm_offset(body[36:34]),
        .sib_offset(body[39:37]),
        .long_tail(body[43:40]),
        .short_tail(body[47:44])
      );

      assign body[29] = rex_before;
      assign body[33:30] = rex_value;

      // segment overrides that the operations cannot carry
      assign segment = (value == 8'h64) | (value == 8'h65) |
                       (~m64 & ((value == 8'h26) | (value == 8'h2E) | (value == 8'h36) | (value == 8'h3E)));

      assign flags = {segment, value == 8'hF3, value == 8'hF2, value == 8'hF0, value == 8'h67, value == 8'h66};
      assign level0[ELEMENT*x +: ELEMENT] = {body, flags, 4'd0, prefix[x]};
    end
  endgenerate

  // prefix runs: each level doubles the span that a start looks through
  wire [31*ELEMENT-1:0] level1;
  wire [31*ELEMENT-1:0] level2;
  wire [31*ELEMENT-1:0] level3;
  wire [31*ELEMENT-1:0] level4;

  idu_length_scan #(.SPAN(1), .ELEMENT(ELEMENT)) u_scan1 (.below(level0), .above(level1));
  idu_length_scan #(.SPAN(2), .ELEMENT(ELEMENT)) u_scan2 (.below(level1), .above(level2));
  idu_length_scan #(.SPAN(4), .ELEMENT(ELEMENT)) u_scan3 (.below(level2), .above(level3));
  idu_length_scan #(.SPAN(8), .ELEMENT(ELEMENT)) u_scan4 (.below(level3), .above(level4));

  // every start of the window
  wire [255:0] next_new;
  wire [15:0] mark_new;
  wire [639:0] record_new;

  generate
    for (x = 0; x < 16; x = x + 1) begin : g_start
      wire [ELEMENT-1:0] run;
      wire [BODY-1:0] body;

      assign run = level4[ELEMENT*x +: ELEMENT];
      assign body = run[ELEMENT-1:11];

      idu_start #(.POSITION(x)) u_start (
        .m64(m64),
        .d32(d32),
        .have_look(have_look),
        .finished(finished),
        .pending(run[0]),
        .distance(run[4:1]),
        .p66(run[5]),
        .p67(run[6]),
        .pf0(run[7]),
        .pf2(run[8]),
        .pf3(run[9]),
        .segment(run[10]),
        .rex_here(body[29]),
        .rex_bits(body[33:30]),
        .structural(body[2:0]),
        .has_modrm(body[3]),
        .sib_form(body[4]),
        .disp(body[7:5]),
        .short_disp(body[9:8]),
        .immediate_fixed(body[12:10]),
        .immediate_kind(body[15:13]),
        .stop_form(body[16]),
        .software(body[17]),
        .lookup(body[18]),
        .index(body[28:19]),
        .modrm_offset(body[36:34]),
        .sib_offset(body[39:37]),
        .long_tail(body[43:40]),
        .short_tail(body[47:44]),
        .next(next_new[16*x+15:16*x]),
        .mark(mark_new[x]),
        .record(record_new[40*x+39:40*x])
      );
    end
  endgenerate

  // buffer control, decided from registers only
  reg partial;
  reg partial_entry;

  wire head_window;
  wire head_void;
  wire head_command;
  wire target;
  wire target_free;
  wire complete;
  wire skip;
  wire refresh;
  wire new_window;
  wire new_packet;
  wire write;
  wire write_entry;

  assign head_window = head_valid & head_live & ~head_packet;
  assign head_void = head_valid & ~head_live;
  assign head_command = head_valid & head_packet;
  assign target = entry_valid[pointer] ? ~pointer : pointer;
  assign target_free = ~entry_valid[target];
  assign complete = have_look | finished;

  assign skip = head_window & partial & ~entry_valid[partial_entry];
  assign refresh = head_window & partial & entry_valid[partial_entry] & complete;
  assign new_window = head_window & ~partial & target_free;
  assign new_packet = head_command & target_free;

  assign write = advance & (refresh | new_window | new_packet);
  assign write_entry = refresh ? partial_entry : target;
  assign pop = advance & (head_void | skip | refresh | new_packet | (new_window & complete));

  always @(posedge clk) begin
    if (reset | flush) begin
      partial <= 1'b0;
    end else if (advance) begin
      if (skip | refresh)
        partial <= 1'b0;
      else if (new_window & ~complete)
        partial <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (advance & new_window)
      partial_entry <= target;
  end

  // the marker takes a new entry, and the start of a new stream with it
  wire [15:0] offset_start;

  assign fill[0] = advance & (new_packet | (new_window & ~flush)) & ~target;
  assign fill[1] = advance & (new_packet | (new_window & ~flush)) & target;
  assign offset_start = 16'd1 << head_offset;
  assign inject = (advance & new_window & head_first & ~flush) ?
                  (target ? {offset_start, 16'd0} : {16'd0, offset_start}) : 32'd0;

  // two-entry predecode buffer
  wire [247:0] write_bytes;
  wire [255:0] write_next;
  wire [15:0] write_mark;

  assign write_bytes = head_packet ? {72'd0, head_addr, head_data} : {look_data[119:0], head_data};
  assign write_next = head_packet ? 256'd0 : next_new;
  assign write_mark = head_packet ? 16'd0 : mark_new;

  wire [495:0] stored_bytes;
  wire [1279:0] stored_record;
  wire [3:0] stored_mode;

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_entry
      reg [247:0] value_bytes;
      reg [255:0] value_next;
      reg [15:0] value_mark;
      reg [639:0] value_record;
      reg value_packet;
      reg [1:0] value_mode;
      reg [1:0] value_budget;
      wire gated_clk;

      idu_clock_gate u_gate (
        .clk(clk),
        .enable(reset | (write & (write_entry == e))),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        value_bytes <= write_bytes;
        value_next <= write_next;
        value_mark <= write_mark;
        value_record <= record_new;
        value_packet <= head_packet;
        value_mode <= head_mode;
        value_budget <= head_budget;
      end

      assign stored_bytes[248*e +: 248] = value_bytes;
      assign stored_record[640*e +: 640] = value_record;
      assign stored_mode[2*e +: 2] = value_mode;
      assign next[256*e +: 256] = value_next;
      assign mark[16*e +: 16] = value_mark;
      assign entry_packet[e] = value_packet;
      assign entry_budget[2*e +: 2] = value_budget;
    end
  endgenerate

  // read port of the aligner
  assign read_bytes = read_entry ? stored_bytes[495:248] : stored_bytes[247:0];
  assign read_record = read_entry ? stored_record[1279:640] : stored_record[639:0];
  assign read_mode = read_entry ? stored_mode[3:2] : stored_mode[1:0];

endmodule
