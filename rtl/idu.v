module idu #(
  parameter LANES = 4
) (
  input clk,
  input rst_n,

  input fetch_valid,
  input fetch_type,
  input [47:0] fetch_addr,
  input [127:0] fetch_data,
  output fetch_ready,

  input redir_valid,
  input [47:0] redir_addr,

  output hop_valid,
  output hop_type,
  output [LANES-1:0] hop_lane_valid,
  output [4*LANES-1:0] hop_len,
  output [4*LANES-1:0] hop_flags,
  output [128*LANES-1:0] hop_op,
  input hop_ready,

  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // reset registers
  wire reset_west;
  wire reset_core;
  wire reset_east;

  idu_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_west(reset_west),
    .reset_core(reset_core),
    .reset_east(reset_east)
  );

  // LA and later stages stall on the output buffer's registered ready, and LA to AT also wait for BIST
  wire ready;
  wire bist_wait;
  wire advance;

  assign advance = ready & ~bist_wait;

  // FQ
  wire pop;
  wire made;
  wire finish;
  wire closing;
  wire [2:0] left;

  wire head_valid;
  wire head_live;
  wire head_packet;
  wire head_first;
  wire head_open;
  wire [3:0] head_offset;
  wire [1:0] head_mode;
  wire [127:0] head_data;
  wire [47:0] head_addr;
  wire [15:0] head_prefix;
  wire [15:0] head_rex;
  wire [15:0] head_modrm_one;
  wire [63:0] head_immediate_one;
  wire [15:0] head_escape;
  wire [15:0] head_vex;
  wire [15:0] head_invalid;
  wire [15:0] head_modrm_two;
  wire [31:0] head_immediate_two;

  idu_fetch_buffer #(
    .LANES(LANES)
  ) u_fetch (
    .clk(clk),
    .reset(reset_west),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_type(fetch_type),
    .fetch_addr(fetch_addr),
    .fetch_data(fetch_data),
    .fetch_ready(fetch_ready),
    .redir_valid(redir_valid),
    .redir_addr(redir_addr),
    .pop(pop),
    .made(made),
    .finish(finish),
    .closing(closing),
    .left(left),
    .head_valid(head_valid),
    .head_live(head_live),
    .head_packet(head_packet),
    .head_first(head_first),
    .head_open(head_open),
    .head_offset(head_offset),
    .head_mode(head_mode),
    .head_data(head_data),
    .head_addr(head_addr),
    .head_prefix(head_prefix),
    .head_rex(head_rex),
    .head_modrm_one(head_modrm_one),
    .head_immediate_one(head_immediate_one),
    .head_escape(head_escape),
    .head_vex(head_vex),
    .head_invalid(head_invalid),
    .head_modrm_two(head_modrm_two),
    .head_immediate_two(head_immediate_two)
  );

  // LA
  wire [1:0] entry_valid;
  wire pointer;
  wire [1:0] fill;
  wire [31:0] inject;
  wire completing;
  wire completing_entry;
  wire [511:0] next;
  wire [31:0] mark;
  wire [31:0] leaves_alone;
  wire [31:0] leaves_after;
  wire [511:0] next_after;
  wire [31:0] mark_after;
  wire [1:0] entry_packet;
  wire group_entry;
  wire [247:0] read_bytes;
  wire [639:0] read_record;
  wire [1:0] read_mode;

  idu_length u_length (
    .clk(clk),
    .reset(reset_core),
    .scan_en(scan_en),
    .flush(redir_valid),
    .advance(advance),
    .head_valid(head_valid),
    .head_live(head_live),
    .head_packet(head_packet),
    .head_first(head_first),
    .head_open(head_open),
    .head_offset(head_offset),
    .head_mode(head_mode),
    .head_data(head_data),
    .head_addr(head_addr),
    .head_prefix(head_prefix),
    .head_rex(head_rex),
    .head_modrm_one(head_modrm_one),
    .head_immediate_one(head_immediate_one),
    .head_escape(head_escape),
    .head_vex(head_vex),
    .head_invalid(head_invalid),
    .head_modrm_two(head_modrm_two),
    .head_immediate_two(head_immediate_two),
    .pop(pop),
    .entry_valid(entry_valid),
    .pointer(pointer),
    .fill(fill),
    .inject(inject),
    .completing(completing),
    .completing_entry(completing_entry),
    .next(next),
    .mark(mark),
    .leaves_alone(leaves_alone),
    .leaves_after(leaves_after),
    .next_after(next_after),
    .mark_after(mark_after),
    .entry_packet(entry_packet),
    .read_entry(group_entry),
    .read_bytes(read_bytes),
    .read_record(read_record),
    .read_mode(read_mode)
  );

  // BM
  wire group_valid;
  wire [LANES-1:0] lane_valid;
  wire [16*LANES-1:0] lane_start;
  wire group_first;
  wire token_valid;

  idu_marker #(
    .LANES(LANES)
  ) u_marker (
    .clk(clk),
    .reset(reset_core),
    .scan_en(scan_en),
    .flush(redir_valid),
    .advance(advance),
    .fill(fill),
    .inject(inject),
    .completing(completing),
    .completing_entry(completing_entry),
    .next(next),
    .mark(mark),
    .leaves_alone(leaves_alone),
    .leaves_after(leaves_after),
    .next_after(next_after),
    .mark_after(mark_after),
    .entry_packet(entry_packet),
    .entry_valid(entry_valid),
    .pointer(pointer),
    .group_valid(group_valid),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .group_entry(group_entry),
    .group_first(group_first),
    .token_valid(token_valid),
    .made(made),
    .finish(finish),
    .closing(closing),
    .left(left)
  );

  // packets
  wire [LANES-1:0] command_write;
  wire [LANES-1:0] command_read;
  wire [9:0] command_index;
  wire bist_start;
  wire bist_finish;
  wire bist_done;
  wire [4*LANES-1:0] bist_fail;
  wire [128*LANES-1:0] lane_template;
  wire response_valid;
  wire [176:0] response;

  idu_config #(
    .LANES(LANES)
  ) u_config (
    .clk(clk),
    .reset(reset_core),
    .scan_en(scan_en),
    .ready(ready),
    .advance(advance),
    .token_valid(token_valid),
    .token_address(read_bytes[175:128]),
    .token_mode(read_mode),
    .command_write(command_write),
    .command_read(command_read),
    .command_index(command_index),
    .bist_start(bist_start),
    .bist_wait(bist_wait),
    .bist_finish(bist_finish),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lane_template(lane_template),
    .response_valid(response_valid),
    .response(response)
  );

  // BIST over every macro, macro 4 * lane + bank
  wire bist_select;
  wire bist_ce;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_wdata;
  wire [512*LANES-1:0] bist_rdata;

  idu_bist #(
    .MACROS(4*LANES)
  ) u_bist (
    .clk(clk),
    .reset(reset_core),
    .start(bist_start),
    .rdata(bist_rdata),
    .select(bist_select),
    .ce(bist_ce),
    .we(bist_we),
    .addr(bist_addr),
    .wdata(bist_wdata),
    .busy(),
    .finish(bist_finish),
    .done(bist_done),
    .fail(bist_fail)
  );

  // lanes: AT, then TR with the field fill
  wire [LANES-1:0] out_lane_valid;
  wire [4*LANES-1:0] out_len;
  wire [4*LANES-1:0] out_flags;
  wire [128*LANES-1:0] out_op;

  genvar i;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire [3:0] sram_ce;
      wire sram_we;
      wire [7:0] sram_addr;
      wire [127:0] sram_wdata;

      wire aligned_valid;
      wire [3:0] aligned_length;
      wire [3:0] aligned_flags;
      wire aligned_lookup;
      wire [3:0] read_bank;
      wire memory_form;
      wire prefix_none;
      wire prefix_66;
      wire prefix_f3;
      wire prefix_f2;
      wire prefix_lock;
      wire rex_w;
      wire [5:0] reg_word;
      wire [5:0] reg_byte;
      wire [5:0] rm_word;
      wire [5:0] rm_byte;
      wire [5:0] index;
      wire [5:0] opcode_word;
      wire [5:0] opcode_byte;
      wire [1:0] operand_size;
      wire [1:0] plain_operand_size;
      wire [1:0] stack_size;
      wire [1:0] plain_stack_size;
      wire [1:0] address_size;
      wire [1:0] sib_scale;
      wire [31:0] immediate_low;
      wire [31:0] immediate_high;
      wire [31:0] displacement;

      wire [127:0] table_entry;

      idu_aligner #(
        .LANE(i)
      ) u_align (
        .clk(clk),
        .reset(reset_core),
        .scan_en(scan_en),
        .flush(redir_valid),
        .ready(ready),
        .advance(advance),
        .lane_valid(group_valid & lane_valid[i]),
        .lane_start(lane_start[16*i+15:16*i]),
        .group_first(group_first),
        .read_bytes(read_bytes),
        .read_record(read_record),
        .read_mode(read_mode),
        .command_write(command_write[i]),
        .command_read(command_read[i]),
        .command_index(command_index),
        .sram_ce(sram_ce),
        .sram_we(sram_we),
        .sram_addr(sram_addr),
        .sram_wdata(sram_wdata),
        .valid(aligned_valid),
        .length(aligned_length),
        .flags(aligned_flags),
        .lookup(aligned_lookup),
        .read_bank(read_bank),
        .memory_form(memory_form),
        .prefix_none(prefix_none),
        .prefix_66(prefix_66),
        .prefix_f3(prefix_f3),
        .prefix_f2(prefix_f2),
        .prefix_lock(prefix_lock),
        .rex_w(rex_w),
        .reg_word(reg_word),
        .reg_byte(reg_byte),
        .rm_word(rm_word),
        .rm_byte(rm_byte),
        .index(index),
        .opcode_word(opcode_word),
        .opcode_byte(opcode_byte),
        .operand_size(operand_size),
        .plain_operand_size(plain_operand_size),
        .stack_size(stack_size),
        .plain_stack_size(plain_stack_size),
        .address_size(address_size),
        .sib_scale(sib_scale),
        .immediate_low(immediate_low),
        .immediate_high(immediate_high),
        .displacement(displacement)
      );

      idu_template_lookup u_lookup (
        .clk(clk),
        .reset(reset_core),
        .scan_en(scan_en),
        .sram_ce(sram_ce),
        .sram_we(sram_we),
        .sram_addr(sram_addr),
        .sram_wdata(sram_wdata),
        .bist_select(bist_select),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .bank_rdata(bist_rdata[512*i+511:512*i]),
        .read_bank(read_bank),
        .table_entry(table_entry)
      );

      assign lane_template[128*i+127:128*i] = table_entry;

      idu_lane_fill u_fill (
        .valid(aligned_valid),
        .table_entry(table_entry),
        .length(aligned_length),
        .flags(aligned_flags),
        .lookup(aligned_lookup),
        .memory_form(memory_form),
        .prefix_none(prefix_none),
        .prefix_66(prefix_66),
        .prefix_f3(prefix_f3),
        .prefix_f2(prefix_f2),
        .prefix_lock(prefix_lock),
        .rex_w(rex_w),
        .reg_word(reg_word),
        .reg_byte(reg_byte),
        .rm_word(rm_word),
        .rm_byte(rm_byte),
        .index(index),
        .opcode_word(opcode_word),
        .opcode_byte(opcode_byte),
        .operand_size(operand_size),
        .plain_operand_size(plain_operand_size),
        .stack_size(stack_size),
        .plain_stack_size(plain_stack_size),
        .address_size(address_size),
        .sib_scale(sib_scale),
        .immediate_low(immediate_low),
        .immediate_high(immediate_high),
        .displacement(displacement),
        .lane_valid(out_lane_valid[i]),
        .lane_length(out_len[4*i+3:4*i]),
        .lane_flags(out_flags[4*i+3:4*i]),
        .lane_op(out_op[128*i+127:128*i])
      );
    end
  endgenerate

  // output buffer, the only reader of hop_ready
  wire [128*LANES-1:0] in_op;

  assign in_op = out_op | {{(128*LANES-177){1'b0}}, response & {177{response_valid}}};

  idu_out_buffer #(
    .LANES(LANES)
  ) u_out (
    .clk(clk),
    .reset(reset_east),
    .flush(redir_valid),
    .in_valid(out_lane_valid[0] | response_valid),
    .in_type(response_valid),
    .in_lane_valid(out_lane_valid),
    .in_len(out_len),
    .in_flags(out_flags),
    .in_op(in_op),
    .in_ready(ready),
    .hop_ready(hop_ready),
    .hop_valid(hop_valid),
    .hop_type(hop_type),
    .hop_lane_valid(hop_lane_valid),
    .hop_len(hop_len),
    .hop_flags(hop_flags),
    .hop_op(hop_op)
  );

endmodule
