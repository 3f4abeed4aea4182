module idu_start #(
  parameter POSITION = 0
) (
  input m64,
  input d32,
  input have_look,
  input finished,
  input pending,
  input [3:0] distance,
  input p66,
  input p67,
  input pf0,
  input pf2,
  input pf3,
  input segment,
  input rex_here,
  input [3:0] rex_bits,
  input [2:0] structural,
  input has_modrm,
  input sib_form,
  input [2:0] disp,
  input [1:0] short_disp,
  input [2:0] immediate_fixed,
  input [2:0] immediate_kind,
  input stop_form,
  input software,
  input lookup,
  input [9:0] index,
  input [2:0] modrm_offset,
  input [2:0] sib_offset,
  input [3:0] long_tail,
  input [3:0] short_tail,
  output [15:0] next,
  output mark,
  output leaves,
  output [39:0] record
);

  localparam [2:0] OPERAND = 3'd1;
  localparam [2:0] FULL = 3'd2;
  localparam [2:0] OFFSET = 3'd3;
  localparam [2:0] FAR = 3'd4;

  // operand and address size
  wire rex_present;
  wire rex_w;
  wire operand_16;
  wire operand_64;
  wire address_16;
  wire address_64;

  assign rex_present = rex_here & (distance != 4'd0);
  assign rex_w = rex_present & rex_bits[3];
  assign operand_64 = m64 & rex_w;
  assign operand_16 = m64 ? (~rex_w & p66) : ~(d32 ^ p66);
  assign address_64 = m64 & ~p67;
  assign address_16 = ~m64 & ~(d32 ^ p67);

  reg [3:0] immediate;

  always @(*) begin
    case (immediate_kind)
      OPERAND: immediate = operand_16 ? 4'd2 : 4'd4;
      FULL: immediate = operand_16 ? 4'd2 : operand_64 ? 4'd8 : 4'd4;
      OFFSET: immediate = address_16 ? 4'd2 : address_64 ? 4'd8 : 4'd4;
      FAR: immediate = operand_16 ? 4'd4 : 4'd6;
      default: immediate = {1'b0, immediate_fixed};
    endcase
  end

  // lengths counted from the start, each one adder after the prefix run
  wire has_sib;
  wire [2:0] disp_size;
  wire [4:0] modrm_end;
  wire [4:0] structure_end;
  wire [5:0] length;

  assign has_sib = has_modrm & ~address_16 & sib_form;
  assign disp_size = ~has_modrm ? 3'd0 : address_16 ? {1'b0, short_disp} : disp;
  assign modrm_end = {1'b0, distance} + {2'b00, modrm_offset};
  assign structure_end = {1'b0, distance} + {2'b00, address_16 ? modrm_offset : sib_offset};
  assign length = {2'b00, distance} + {2'b00, address_16 ? short_tail : long_tail} + {2'b00, immediate};

  // a structural byte past the fifteenth stops the instruction before anything else
  wire too_long_early;
  wire stop_8f;
  wire too_long_late;
  wire too_long_total;
  wire stop;

  assign too_long_early = pending | (modrm_end > 5'd15);
  assign stop_8f = ~too_long_early & stop_form;
  assign too_long_late = ~too_long_early & ~stop_8f & (structure_end > 5'd15);
  assign too_long_total = ~too_long_early & ~stop_8f & ~too_long_late & (length > 6'd15);
  assign stop = too_long_early | stop_8f | too_long_late | too_long_total;

  // bytes past the window are unknown without the next window, and each candidate is compared on its own
  localparam [5:0] ROOM = 16 - POSITION;

  wire past_15;
  wire past_modrm;
  wire past_structure;
  wire past_length;
  wire incomplete;
  reg [3:0] decided;

  assign past_15 = 6'd15 > ROOM;
  assign past_modrm = {1'b0, modrm_end} > ROOM;
  assign past_structure = {1'b0, structure_end} > ROOM;
  assign past_length = length > ROOM;
  assign incomplete = ~have_look & ((too_long_early | too_long_late) ? past_15 :
                                    stop_8f ? past_modrm :
                                    too_long_total ? past_structure : past_length);

  always @(*) begin
    if (too_long_early | too_long_late)
      decided = 4'd15;
    else if (stop_8f)
      decided = modrm_end[3:0];
    else if (too_long_total)
      decided = structure_end[3:0];
    else
      decided = length[3:0];
  end

  assign mark = ~incomplete;
  assign next = incomplete ? {15'd0, ~finished} : stop ? 16'd0 : (16'd1 << length[3:0]);

  // no next start inside the window
  assign leaves = stop | (length >= ROOM);

  // fields for the lanes
  wire [3:0] opcode_offset;
  wire foreign;

  // the operations carry neither a segment base nor an address size, so those prefixes go to software
  assign foreign = p67 | segment;

  assign opcode_offset = distance + {1'b0, structural} - 4'd1;

  assign record = {
    rex_present ? rex_bits : 4'd0,
    rex_present,
    pf3,
    pf2,
    pf0,
    p67,
    p66,
    immediate,
    disp_size,
    has_sib,
    has_modrm,
    opcode_offset,
    index,
    lookup & ~foreign & ~stop,
    (software | foreign) & ~stop,
    stop,
    decided
  };

endmodule
