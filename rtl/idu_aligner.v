module idu_aligner #(
  parameter LANE = 0
) (
  input clk,
  input reset,
  input scan_en,
  input flush,
  input ready,
  input advance,

  input lane_valid,
  input [15:0] lane_start,
  input group_first,
  input [247:0] read_bytes,
  input [639:0] read_record,
  input [1:0] read_mode,

  input command_write,
  input command_read,
  input [9:0] command_index,

  output [3:0] sram_ce,
  output sram_we,
  output [7:0] sram_addr,
  output [127:0] sram_wdata,

  output reg valid,
  output reg [3:0] length,
  output reg [3:0] flags,
  output reg lookup,
  output reg [3:0] read_bank,

  output reg memory_form,
  output reg prefix_none,
  output reg prefix_66,
  output reg prefix_f3,
  output reg prefix_f2,
  output reg prefix_lock,
  output reg rex_w,

  output reg [5:0] reg_word,
  output reg [5:0] reg_byte,
  output reg [5:0] rm_word,
  output reg [5:0] rm_byte,
  output reg [5:0] index,
  output reg [5:0] opcode_word,
  output reg [5:0] opcode_byte,

  output reg [1:0] operand_size,
  output reg [1:0] plain_operand_size,
  output reg [1:0] stack_size,
  output reg [1:0] plain_stack_size,
  output reg [1:0] address_size,

  output reg [1:0] sib_scale,
  output reg [31:0] immediate_low,
  output reg [31:0] immediate_high,
  output reg [31:0] displacement
);

  localparam [5:0] NONE = 6'd63;
  localparam [5:0] POINTER = 6'd62;

  // start position and its record
  reg [3:0] start;
  reg [39:0] record;
  integer p;

  always @(*) begin
    start = 4'd0;
    record = 40'd0;
    for (p = 0; p < 16; p = p + 1) begin
      if (lane_start[p])
        start = start | p[3:0];
      record = record | ({40{lane_start[p]}} & read_record[40*p +: 40]);
    end
  end

  wire [3:0] span;
  wire stop;
  wire software;
  wire [9:0] table_index;
  wire [3:0] opcode_offset;
  wire has_modrm;
  wire has_sib;
  wire [2:0] disp_size;
  wire [3:0] imm_size;
  wire p66;
  wire p67;
  wire pf0;
  wire pf2;
  wire pf3;
  wire rex_present;
  wire [3:0] rex;
  wire m64;
  wire d32;

  assign span = record[3:0];
  assign stop = record[4];
  assign software = record[5];
  assign table_index = record[16:7];
  assign opcode_offset = record[20:17];
  assign has_modrm = record[21];
  assign has_sib = record[22];
  assign disp_size = record[25:23];
  assign imm_size = record[29:26];
  assign p66 = record[30];
  assign p67 = record[31];
  assign pf0 = record[32];
  assign pf2 = record[33];
  assign pf3 = record[34];
  assign rex_present = record[35];
  assign rex = record[39:36];
  assign m64 = read_mode[0];
  assign d32 = read_mode[1];

  // table access for the instruction or a packet
  wire command;
  wire access;
  wire [9:0] entry;
  wire [1:0] entry_bank;

  assign command = command_write | command_read;
  assign access = command | (lane_valid & record[6]);
  assign entry = command ? command_index : table_index;
  assign entry_bank = entry[9:8];

  assign sram_ce[0] = advance & access & (entry_bank == 2'd0);
  assign sram_ce[1] = advance & access & (entry_bank == 2'd1);
  assign sram_ce[2] = advance & access & (entry_bank == 2'd2);
  assign sram_ce[3] = advance & access & (entry_bank == 2'd3);
  assign sram_we = command_write;
  assign sram_addr = entry[7:0];
  assign sram_wdata = read_bytes[127:0];

  // instruction bytes, taken from the span at the opcode and at the end
  wire [4:0] opcode_position;
  wire [4:0] end_position;
  wire [247:0] from_opcode;
  wire [311:0] to_end;
  wire [7:0] opcode;
  wire [7:0] modrm;
  wire [7:0] sib;
  wire [31:0] disp_bytes;
  wire [63:0] tail;
  wire continues;

  assign opcode_position = {1'b0, start} + {1'b0, opcode_offset};
  assign end_position = {1'b0, start} + {1'b0, span};
  assign from_opcode = read_bytes >> {opcode_position, 3'b000};
  assign to_end = {read_bytes, 64'd0} >> {end_position, 3'b000};
  assign opcode = from_opcode[7:0];
  assign modrm = from_opcode[15:8];
  assign sib = from_opcode[23:16];
  assign disp_bytes = has_sib ? from_opcode[55:24] : from_opcode[47:16];
  assign tail = to_end[63:0];
  assign continues = end_position > 5'd16;

  // form check facts
  wire [1:0] modrm_mod;
  wire [2:0] modrm_rm;
  wire memory_operand;
  wire register_operand;

  // 0f 20 to 0f 23 read mod as 3, so they take the register form
  assign modrm_mod = (record[6] & (table_index[9:2] == 8'h48)) ? 2'd3 : modrm[7:6];
  assign modrm_rm = modrm[2:0];
  assign memory_operand = has_modrm & (modrm_mod != 2'd3);
  assign register_operand = has_modrm & (modrm_mod == 2'd3);

  // rex bits
  wire rex_r;
  wire rex_x;
  wire rex_b;
  wire rex_wide;

  assign rex_r = rex_present & rex[2];
  assign rex_x = rex_present & rex[1];
  assign rex_b = rex_present & rex[0];
  assign rex_wide = rex_present & rex[3];

  // sizes with and without 66 as an operand-size prefix
  wire [1:0] legacy_size;
  wire [1:0] plain_legacy_size;
  wire [1:0] operand;
  wire [1:0] plain_operand;
  wire [1:0] stack;
  wire [1:0] plain_stack;
  wire [1:0] address;

  assign legacy_size = (d32 ^ p66) ? 2'd2 : 2'd1;
  assign plain_legacy_size = d32 ? 2'd2 : 2'd1;
  assign operand = rex_wide ? 2'd3 : !m64 ? legacy_size : p66 ? 2'd1 : 2'd2;
  assign plain_operand = rex_wide ? 2'd3 : !m64 ? plain_legacy_size : 2'd2;
  assign stack = rex_wide ? 2'd3 : !m64 ? legacy_size : p66 ? 2'd1 : 2'd3;
  assign plain_stack = rex_wide ? 2'd3 : !m64 ? plain_legacy_size : 2'd3;
  assign address = m64 ? (p67 ? 2'd2 : 2'd3) : ((d32 ^ p67) ? 2'd2 : 2'd1);

  // base and index
  wire short_address;
  wire [2:0] base_field;
  wire [5:0] long_base;
  wire [5:0] long_index;
  reg [5:0] short_base;
  reg [5:0] short_index;
  wire [5:0] base;
  wire [5:0] index_register;

  assign short_address = !m64 & (d32 == p67);
  assign base_field = has_sib ? sib[2:0] : modrm_rm;
  assign long_base = (modrm_mod != 2'd0 || base_field != 3'd5) ? {2'b00, rex_b, base_field} : (has_sib || !m64) ? NONE : POINTER;
  assign long_index = (has_sib && (rex_x || sib[5:3] != 3'd4)) ? {2'b00, rex_x, sib[5:3]} : NONE;

  // bx si, bx di, bp si, bp di, si, di, bp, bx
  always @(*) begin
    case (modrm_rm)
      3'd0: short_base = 6'd3;
      3'd1: short_base = 6'd3;
      3'd2: short_base = 6'd5;
      3'd3: short_base = 6'd5;
      3'd4: short_base = 6'd6;
      3'd5: short_base = 6'd7;
      3'd6: short_base = (modrm_mod == 2'd0) ? NONE : 6'd5;
      default: short_base = 6'd3;
    endcase
  end

  always @(*) begin
    case (modrm_rm)
      3'd0: short_index = 6'd6;
      3'd1: short_index = 6'd7;
      3'd2: short_index = 6'd6;
      3'd3: short_index = 6'd7;
      default: short_index = NONE;
    endcase
  end

  assign base = !memory_operand ? NONE : short_address ? short_base : long_base;
  assign index_register = !memory_operand ? NONE : short_address ? short_index : long_index;

  // register candidates
  wire [5:0] reg_register;
  wire [5:0] rm_register;
  wire [5:0] opcode_register;

  assign reg_register = has_modrm ? {2'b00, rex_r, modrm[5:3]} : 6'd0;
  assign rm_register = {2'b00, rex_b, modrm_rm};
  assign opcode_register = {2'b00, rex_b, opcode[2:0]};

  // for an 8-bit operation without rex, registers 4 to 7 are ah, ch, dh, bh
  function [5:0] byte_register;
    input [5:0] value;
    input high;
    begin
      if (high && value[5:2] == 4'd1)
        byte_register = {4'd4, value[1:0]};
      else
        byte_register = value;
    end
  endfunction

  // immediate and displacement, sign-extended
  reg [63:0] immediate;
  reg [31:0] offset;

  always @(*) begin
    case (imm_size)
      4'd1: immediate = {{56{tail[63]}}, tail[63:56]};
      4'd2: immediate = {{48{tail[63]}}, tail[63:48]};
      4'd3: immediate = {{40{tail[63]}}, tail[63:40]};
      4'd4: immediate = {{32{tail[63]}}, tail[63:32]};
      4'd6: immediate = {{16{tail[63]}}, tail[63:16]};
      4'd8: immediate = tail;
      default: immediate = 64'd0;
    endcase
  end

  always @(*) begin
    case (disp_size)
      3'd1: offset = {{24{disp_bytes[7]}}, disp_bytes[7:0]};
      3'd2: offset = {{16{disp_bytes[15]}}, disp_bytes[15:0]};
      3'd4: offset = disp_bytes;
      default: offset = 32'd0;
    endcase
  end

  // lane instruction register, read with the table entry
  wire gated_clk;

  idu_clock_gate u_gate (
    .clk(clk),
    .enable(reset | advance),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    length <= stop ? 4'd0 : span;
    flags <= {continues, (LANE == 0) & group_first, stop, software};
    lookup <= record[6];
    memory_form <= memory_operand;
    prefix_none <= ~pf2 & ~pf3;
    prefix_66 <= p66;
    prefix_f3 <= pf3 & ~pf2;
    prefix_f2 <= pf2 & ~pf3;
    prefix_lock <= pf0;
    rex_w <= rex_wide;
    reg_word <= reg_register;
    reg_byte <= byte_register(reg_register, ~rex_present);
    rm_word <= register_operand ? rm_register : base;
    rm_byte <= register_operand ? byte_register(rm_register, ~rex_present) : base;
    index <= index_register;
    opcode_word <= opcode_register;
    opcode_byte <= byte_register(opcode_register, ~rex_present);
    operand_size <= operand;
    plain_operand_size <= plain_operand;
    stack_size <= stack;
    plain_stack_size <= plain_stack;
    address_size <= address;
    sib_scale <= has_sib ? sib[7:6] : 2'd0;
    immediate_low <= immediate[31:0];
    immediate_high <= immediate[63:32];
    displacement <= offset;
  end

  always @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else if (ready)
      valid <= advance & lane_valid & ~flush;
    else if (flush)
      valid <= 1'b0;
  end

  // the macro output holds only in the cycle after an enabled read, and the bank it came from is kept one-hot
  always @(posedge clk) begin
    if (reset)
      read_bank <= 4'd0;
    else
      read_bank <= sram_ce & {4{~command_write}};
  end

endmodule
