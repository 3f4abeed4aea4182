module idu_opcode (
  input m64,
  input [39:0] bytes,
  input escape,
  input vex,
  input modrm_one,
  input [3:0] immediate_one,
  input invalid,
  input modrm_two,
  input [1:0] immediate_two,
  input [4:0] sib_after,
  input [14:0] disp_after,
  input [9:0] short_disp_after,
  output reg [2:0] structural,
  output has_modrm,
  output sib,
  output [2:0] disp,
  output [1:0] short_disp,
  output [2:0] modrm_offset,
  output [2:0] sib_offset,
  output [3:0] long_tail,
  output [3:0] short_tail,
  output reg [2:0] immediate_fixed,
  output reg [2:0] immediate_kind,
  output stop,
  output software,
  output lookup,
  output [9:0] index
);

  // immediate kinds
  localparam [2:0] FIXED = 3'd0;
  localparam [2:0] OPERAND = 3'd1;
  localparam [2:0] FULL = 3'd2;
  localparam [2:0] OFFSET = 3'd3;
  localparam [2:0] FAR = 3'd4;

  wire [7:0] byte0;
  wire [7:0] byte1;
  wire [7:0] byte2;
  wire [7:0] byte3;
  wire [7:0] byte4;

  assign byte0 = bytes[7:0];
  assign byte1 = bytes[15:8];
  assign byte2 = bytes[23:16];
  assign byte3 = bytes[31:24];
  assign byte4 = bytes[39:32];

  // opcode space
  wire map_0f38;
  wire map_0f3a;
  wire map_0f;
  wire vex_form;
  wire vex_two;
  wire vex_three;
  wire evex;
  wire one;

  assign map_0f38 = escape & (byte1 == 8'h38);
  assign map_0f3a = escape & (byte1 == 8'h3A);
  assign map_0f = escape & ~map_0f38 & ~map_0f3a;
  assign vex_form = vex & (m64 | (byte1[7:6] == 2'b11));
  assign vex_two = vex_form & (byte0 == 8'hC5);
  assign vex_three = vex_form & (byte0 == 8'hC4);
  assign evex = vex_form & (byte0 == 8'h62);
  assign one = ~escape & ~vex_form;

  always @(*) begin
    if (evex)
      structural = 3'd5;
    else if (vex_three)
      structural = 3'd4;
    else if (vex_two | map_0f38 | map_0f3a)
      structural = 3'd3;
    else if (map_0f)
      structural = 3'd2;
    else
      structural = 3'd1;
  end

  // vex and evex map and opcode, other map values decode as map 1
  wire [4:0] vex_field;
  wire [7:0] vex_opcode;
  wire vex_map2;
  wire vex_map3;
  wire vex_map1;
  wire vex_no_modrm;
  wire vex_immediate;

  assign vex_field = vex_two ? 5'd1 : vex_three ? byte1[4:0] : {2'b00, byte1[2:0]};
  assign vex_opcode = vex_two ? byte2 : vex_three ? byte3 : byte4;
  assign vex_map2 = vex_field == 5'd2;
  assign vex_map3 = vex_field == 5'd3;
  assign vex_map1 = ~vex_map2 & ~vex_map3;
  assign vex_no_modrm = ~evex & vex_map1 & (vex_opcode == 8'h77);
  assign vex_immediate = vex_map3 | (vex_map1 & ((vex_opcode[7:2] == 6'b011100) | (vex_opcode == 8'hC2) |
                                                 (vex_opcode == 8'hC4) | (vex_opcode == 8'hC5) |
                                                 (vex_opcode == 8'hC6)));

  assign has_modrm = one ? modrm_one : map_0f ? modrm_two : vex_form ? ~vex_no_modrm : 1'b1;

  // modrm attributes at the byte after the opcode
  wire [2:0] slot;
  wire control_move;

  assign slot = structural - 3'd1;

  // mov to and from control and debug registers ignores mod, so it never has a sib or displacement
  assign control_move = map_0f & (byte1[7:2] == 6'b001000);

  assign sib = sib_after[slot] & ~control_move;
  assign disp = control_move ? 3'd0 : disp_after[3*slot +: 3];
  assign short_disp = control_move ? 2'd0 : short_disp_after[2*slot +: 2];

  // bytes from the opcode to the end of ModRM, of SIB and of the displacement, for both address sizes
  assign modrm_offset = structural + {2'b00, has_modrm};
  assign sib_offset = modrm_offset + {2'b00, has_modrm & sib};
  assign long_tail = {1'b0, sib_offset} + (has_modrm ? {1'b0, disp} : 4'd0);
  assign short_tail = {1'b0, modrm_offset} + (has_modrm ? {2'b00, short_disp} : 4'd0);

  // immediate
  wire small_group;

  assign small_group = byte1[5:4] == 2'b00;

  always @(*) begin
    immediate_fixed = 3'd0;
    immediate_kind = FIXED;
    if (one) begin
      case (immediate_one)
        4'd1: immediate_fixed = 3'd1;
        4'd2: immediate_fixed = 3'd2;
        4'd3: immediate_fixed = 3'd3;
        4'd4: immediate_kind = OPERAND;
        4'd5: immediate_kind = FULL;
        4'd6: immediate_kind = OFFSET;
        4'd7: immediate_kind = FAR;
        4'd8: begin
          if (m64)
            immediate_fixed = 3'd4;
          else
            immediate_kind = OPERAND;
        end
        4'd9: begin
          if (small_group)
            immediate_fixed = 3'd1;
        end
        4'd10: begin
          if (small_group)
            immediate_kind = OPERAND;
        end
        default: immediate_fixed = 3'd0;
      endcase
    end else if (map_0f) begin
      if (immediate_two == 2'd1)
        immediate_fixed = 3'd1;
      else if (immediate_two == 2'd2) begin
        if (m64)
          immediate_fixed = 3'd4;
        else
          immediate_kind = OPERAND;
      end
    end else if (map_0f3a | (vex_form & vex_immediate)) begin
      immediate_fixed = 3'd1;
    end
  end

  assign stop = one & (byte0 == 8'h8F) & (byte1[5:3] != 3'd0);
  assign software = map_0f38 | map_0f3a | vex_form | (one & invalid);
  assign lookup = (one & ~invalid) | map_0f;

  // table index
  reg [5:0] group_one;
  reg [5:0] group_two;

  always @(*) begin
    case (byte0)
      8'h80: group_one = 6'd32;
      8'h81: group_one = 6'd33;
      8'h82: group_one = 6'd34;
      8'h83: group_one = 6'd35;
      8'h8F: group_one = 6'd36;
      8'hC0: group_one = 6'd37;
      8'hC1: group_one = 6'd38;
      8'hC6: group_one = 6'd39;
      8'hC7: group_one = 6'd40;
      8'hD0: group_one = 6'd41;
      8'hD1: group_one = 6'd42;
      8'hD2: group_one = 6'd43;
      8'hD3: group_one = 6'd44;
      8'hF6: group_one = 6'd45;
      8'hF7: group_one = 6'd46;
      8'hFE: group_one = 6'd47;
      8'hFF: group_one = 6'd48;
      default: group_one = 6'd0;
    endcase
  end

  always @(*) begin
    case (byte1)
      8'h00: group_two = 6'd49;
      8'h01: group_two = 6'd50;
      8'h18: group_two = 6'd51;
      8'h71: group_two = 6'd52;
      8'h72: group_two = 6'd53;
      8'h73: group_two = 6'd54;
      8'hAE: group_two = 6'd55;
      8'hB9: group_two = 6'd56;
      8'hBA: group_two = 6'd57;
      8'hC7: group_two = 6'd58;
      default: group_two = 6'd0;
    endcase
  end

  // groups start at entry 512, eight entries each, picked by ModRM.reg
  assign index = one ? (group_one[5] ? {2'b10, group_one[4:0], byte1[5:3]} : {2'b00, byte0}) :
                 (group_two[5] ? {2'b10, group_two[4:0], byte2[5:3]} : {2'b01, byte1});

endmodule
