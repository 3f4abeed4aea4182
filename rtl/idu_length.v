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
  input head_open,
  input [3:0] head_offset,
  input [1:0] head_mode,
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

  output pop,

  input [1:0] entry_valid,
  input pointer,
  output [1:0] fill,
  output [31:0] inject,
  output completing,
  output completing_entry,

  output [511:0] next,
  output [31:0] mark,
  output [31:0] leaves_alone,
  output [31:0] leaves_after,
  output [511:0] next_after,
  output [31:0] mark_after,
  output [1:0] entry_packet,

  input read_entry,
  output [247:0] read_bytes,
  output [639:0] read_record,
  output [1:0] read_mode
);

  localparam BODY = 48;
  localparam ELEMENT = BODY + 11;

  genvar x;
  genvar e;

  // LA takes the head window at once, with the window before it as lookbehind. The span holds the previous
  // window in bytes 0 to 15 and the head in bytes 16 to 31, so positions 16 to 31 give the head's starts
  // as far as its own bytes decide them, and positions 0 to 15 complete the previous window's starts with
  // the head as lookahead.
  reg [127:0] previous_data;
  reg [15:0] previous_prefix;
  reg [15:0] previous_rex;
  reg [15:0] previous_modrm_one;
  reg [63:0] previous_immediate_one;
  reg [15:0] previous_escape;
  reg [15:0] previous_vex;
  reg [15:0] previous_invalid;
  reg [15:0] previous_modrm_two;
  reg [31:0] previous_immediate_two;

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

  assign bytes = {64'd0, head_data, previous_data};
  assign prefix = {8'd0, head_prefix, previous_prefix};
  assign rex = {8'd0, head_rex, previous_rex};
  assign modrm_one = {8'd0, head_modrm_one, previous_modrm_one};
  assign immediate_one = {32'd0, head_immediate_one, previous_immediate_one};
  assign escape = {8'd0, head_escape, previous_escape};
  assign vex = {8'd0, head_vex, previous_vex};
  assign invalid = {8'd0, head_invalid, previous_invalid};
  assign modrm_two = {8'd0, head_modrm_two, previous_modrm_two};
  assign immediate_two = {16'd0, head_immediate_two, previous_immediate_two};

  wire m64;
  wire d32;

  assign m64 = head_mode[0];
  assign d32 = head_mode[1];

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
  wire [32*ELEMENT-1:0] level0;

  generate
    for (x = 0; x < 32; x = x + 1) begin : g_opcode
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
  wire [32*ELEMENT-1:0] level1;
  wire [32*ELEMENT-1:0] level2;
  wire [32*ELEMENT-1:0] level3;
  wire [32*ELEMENT-1:0] level4;

  idu_length_scan #(.SPAN(1), .COUNT(32), .ELEMENT(ELEMENT)) u_scan1 (.below(level0), .above(level1));
  idu_length_scan #(.SPAN(2), .COUNT(32), .ELEMENT(ELEMENT)) u_scan2 (.below(level1), .above(level2));
  idu_length_scan #(.SPAN(4), .COUNT(32), .ELEMENT(ELEMENT)) u_scan3 (.below(level2), .above(level3));
  idu_length_scan #(.SPAN(8), .COUNT(32), .ELEMENT(ELEMENT)) u_scan4 (.below(level3), .above(level4));

  // every start of the span
  wire [511:0] next_new;
  wire [31:0] mark_new;
  wire [31:0] leaves_new;
  wire [1279:0] record_new;

  generate
    for (x = 0; x < 32; x = x + 1) begin : g_start
      wire [ELEMENT-1:0] run;
      wire [BODY-1:0] body;

      assign run = level4[ELEMENT*x +: ELEMENT];
      assign body = run[ELEMENT-1:11];

      idu_start #(.POSITION(x % 16)) u_start (
        .m64(m64),
        .d32(d32),
        .have_look(x < 16),
        .finished(1'b0),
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
        .leaves(leaves_new[x]),
        .record(record_new[40*x+39:40*x])
      );
    end
  endgenerate

  // buffer control, decided from registers only
  wire head_window;
  wire head_void;
  wire head_command;
  wire target;
  wire target_free;
  wire take;
  wire write;

  assign head_window = head_valid & head_live & ~head_packet;
  assign head_void = head_valid & ~head_live;
  assign head_command = head_valid & head_packet;
  assign target = entry_valid[pointer] ? ~pointer : pointer;
  assign target_free = ~entry_valid[target];
  assign take = target_free & (head_window | head_command);

  assign write = advance & take;
  assign pop = advance & (head_void | take);

  // the window written now completes the one the marker holds, unless it starts a stream; the marker
  // uses it only in a cycle that advances
  assign completing = target_free & head_open;
  assign completing_entry = target;

  wire previous_gated_clk;

  idu_clock_gate u_previous_gate (
    .clk(clk),
    .enable(reset | (advance & take & head_window)),
    .test_enable(scan_en),
    .gated_clk(previous_gated_clk)
  );

  always @(posedge previous_gated_clk) begin
    previous_data <= head_data;
    previous_prefix <= head_prefix;
    previous_rex <= head_rex;
    previous_modrm_one <= head_modrm_one;
    previous_immediate_one <= head_immediate_one;
    previous_escape <= head_escape;
    previous_vex <= head_vex;
    previous_invalid <= head_invalid;
    previous_modrm_two <= head_modrm_two;
    previous_immediate_two <= head_immediate_two;
  end

  // the marker takes a new entry, and the start of a new stream with it
  wire [15:0] offset_start;

  assign fill[0] = advance & take & (head_command | ~flush) & ~target;
  assign fill[1] = advance & take & (head_command | ~flush) & target;
  assign offset_start = 16'd1 << head_offset;
  // a redirect in the same cycle marks the marker's start register stale, which drops this start too
  assign inject = (advance & take & head_window & head_first) ?
                  (target ? {offset_start, 16'd0} : {16'd0, offset_start}) : 32'd0;

  // two-entry predecode buffer. An entry holds its window's starts and, for the window before it, the
  // starts that needed its bytes; a packet ends the previous window's incomplete starts. Each start also
  // keeps whether the window ends after it, with the next entry absent and present, which the marker's
  // early end reads apart from the marks that the loop and the aligner load heavily.
  wire [175:0] write_bytes;
  wire [255:0] write_next;
  wire [15:0] write_mark;
  wire [255:0] write_next_after;
  wire [15:0] write_mark_after;

  assign write_bytes = {head_addr, head_data};
  assign write_next = head_packet ? 256'd0 : next_new[511:256];
  assign write_mark = head_packet ? 16'd0 : mark_new[31:16];
  assign write_next_after = head_packet ? 256'd0 : next_new[255:0];
  assign write_mark_after = head_packet ? 16'd0 : mark_new[15:0];

  wire [351:0] stored_bytes;
  wire [1279:0] stored_record;
  wire [1279:0] stored_record_after;
  wire [3:0] stored_mode;

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_entry
      reg [175:0] value_bytes;
      reg [255:0] value_next;
      reg [15:0] value_mark;
      reg [15:0] value_leaves_alone;
      reg [15:0] value_leaves_after;
      reg [639:0] value_record;
      reg [255:0] value_next_after;
      reg [15:0] value_mark_after;
      reg [639:0] value_record_after;
      reg value_packet;
      reg [1:0] value_mode;
      wire gated_clk;

      idu_clock_gate u_gate (
        .clk(clk),
        .enable(reset | (write & (target == e))),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        value_bytes <= write_bytes;
        value_next <= write_next;
        value_mark <= write_mark;
        value_leaves_alone <= mark_new[31:16] & leaves_new[31:16];
        value_leaves_after <= ~mark_new[31:16] | leaves_new[31:16];
        value_record <= record_new[1279:640];
        value_next_after <= write_next_after;
        value_mark_after <= write_mark_after;
        value_record_after <= record_new[639:0];
        value_packet <= head_packet;
        value_mode <= head_mode;
      end

      assign stored_bytes[176*e +: 176] = value_bytes;
      assign stored_record[640*e +: 640] = value_record;
      assign stored_record_after[640*e +: 640] = value_record_after;
      assign stored_mode[2*e +: 2] = value_mode;
      assign next[256*e +: 256] = value_next;
      assign mark[16*e +: 16] = value_mark;
      assign leaves_alone[16*e +: 16] = value_leaves_alone;
      assign leaves_after[16*e +: 16] = value_leaves_after;
      assign next_after[256*e +: 256] = value_next_after;
      assign mark_after[16*e +: 16] = value_mark_after;
      assign entry_packet[e] = value_packet;
    end
  endgenerate

  // read port of the aligner: an incomplete start takes its record from the entry after it, and the bytes
  // past the window come from that entry too
  wire [175:0] own_bytes;
  wire [175:0] other_bytes;
  wire [639:0] own_record;
  wire [639:0] other_record;
  wire [15:0] own_mark;
  wire own_packet;

  assign own_bytes = read_entry ? stored_bytes[351:176] : stored_bytes[175:0];
  assign other_bytes = read_entry ? stored_bytes[175:0] : stored_bytes[351:176];
  assign own_record = read_entry ? stored_record[1279:640] : stored_record[639:0];
  assign other_record = read_entry ? stored_record_after[639:0] : stored_record_after[1279:640];
  assign own_mark = read_entry ? mark[31:16] : mark[15:0];
  assign own_packet = read_entry ? entry_packet[1] : entry_packet[0];

  generate
    for (x = 0; x < 16; x = x + 1) begin : g_read
      assign read_record[40*x +: 40] = own_mark[x] ? own_record[40*x +: 40] : other_record[40*x +: 40];
    end
  endgenerate

  assign read_bytes = own_packet ? {72'd0, own_bytes} : {other_bytes[119:0], own_bytes[127:0]};
  assign read_mode = read_entry ? stored_mode[3:2] : stored_mode[1:0];

endmodule
