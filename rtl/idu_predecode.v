module idu_predecode (
  input [7:0] value,
  input m64,
  output prefix,
  output rex,
  output modrm_one,
  output reg [3:0] immediate_one,
  output escape,
  output vex,
  output invalid,
  output reg modrm_two,
  output reg [1:0] immediate_two
);

  // immediate classes of the one-byte map
  localparam [3:0] NONE = 4'd0;
  localparam [3:0] BYTE = 4'd1;
  localparam [3:0] WORD = 4'd2;
  localparam [3:0] ENTER = 4'd3;
  localparam [3:0] OPERAND = 4'd4;
  localparam [3:0] FULL = 4'd5;
  localparam [3:0] OFFSET = 4'd6;
  localparam [3:0] FAR = 4'd7;
  localparam [3:0] RELATIVE = 4'd8;
  localparam [3:0] GROUP_BYTE = 4'd9;
  localparam [3:0] GROUP_OPERAND = 4'd10;

  reg legacy;
  reg invalid_64;
  reg modrm_any;
  reg [3:0] immediate_any;

  // legacy prefixes
  always @(*) begin
    case (value)
      8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67: legacy = 1'b1;
      default: legacy = 1'b0;
    endcase
  end

  assign rex = m64 & (value[7:4] == 4'h4);
  assign prefix = legacy | rex;
  assign escape = value == 8'h0F;
  assign vex = (value == 8'hC4) | (value == 8'hC5) | (value == 8'h62);

  // opcodes that 64-bit mode drops
  always @(*) begin
    case (value)
      8'h06, 8'h07, 8'h0E, 8'h16, 8'h17, 8'h1E, 8'h1F, 8'h27, 8'h2F, 8'h37, 8'h3F,
      8'h60, 8'h61, 8'h82, 8'h9A, 8'hCE, 8'hD4, 8'hD5, 8'hD6, 8'hEA: invalid_64 = 1'b1;
      default: invalid_64 = 1'b0;
    endcase
  end

  assign invalid = m64 & invalid_64;

  // one-byte map
  always @(*) begin
    casez (value)
      8'b00??_?0??: modrm_any = 1'b1;
      8'h62, 8'h63, 8'h69, 8'h6B: modrm_any = 1'b1;
      8'h8?: modrm_any = 1'b1;
      8'hC0, 8'hC1, 8'hC4, 8'hC5, 8'hC6, 8'hC7: modrm_any = 1'b1;
      8'b1101_00??, 8'b1101_1???: modrm_any = 1'b1;
      8'hF6, 8'hF7, 8'hFE, 8'hFF: modrm_any = 1'b1;
      default: modrm_any = 1'b0;
    endcase
  end

  always @(*) begin
    casez (value)
      8'b00??_?100: immediate_any = BYTE;
      8'b00??_?101: immediate_any = OPERAND;
      8'h6A, 8'h6B, 8'h7?, 8'h80, 8'h82, 8'h83, 8'hA8: immediate_any = BYTE;
      8'b1011_0???: immediate_any = BYTE;
      8'hC0, 8'hC1, 8'hC6, 8'hCD, 8'hD4, 8'hD5, 8'hEB: immediate_any = BYTE;
      8'b1110_0???: immediate_any = BYTE;
      8'h68, 8'h69, 8'h81, 8'hA9, 8'hC7: immediate_any = OPERAND;
      8'b1011_1???: immediate_any = FULL;
      8'b1010_00??: immediate_any = OFFSET;
      8'hC2, 8'hCA: immediate_any = WORD;
      8'hC8: immediate_any = ENTER;
      8'h9A, 8'hEA: immediate_any = FAR;
      8'hE8, 8'hE9: immediate_any = RELATIVE;
      8'hF6: immediate_any = GROUP_BYTE;
      8'hF7: immediate_any = GROUP_OPERAND;
      default: immediate_any = NONE;
    endcase
  end

  assign modrm_one = modrm_any & ~invalid;

  always @(*) begin
    if (invalid)
      immediate_one = NONE;
    else
      immediate_one = immediate_any;
  end

  // 0F map, as the byte after the escape
  always @(*) begin
    casez (value)
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0E: modrm_two = 1'b0;
      8'b0011_0???, 8'h39, 8'h3B, 8'h3C, 8'h3D, 8'h3E, 8'h3F, 8'h77: modrm_two = 1'b0;
      8'h8?, 8'hA0, 8'hA1, 8'hA2, 8'hA8, 8'hA9, 8'hAA, 8'b1100_1???: modrm_two = 1'b0;
      default: modrm_two = 1'b1;
    endcase
  end

  always @(*) begin
    casez (value)
      8'h0F, 8'h70, 8'h71, 8'h72, 8'h73, 8'hA4, 8'hAC, 8'hBA, 8'hC2, 8'hC4, 8'hC5, 8'hC6: immediate_two = 2'd1;
      8'h8?: immediate_two = 2'd2;
      default: immediate_two = 2'd0;
    endcase
  end

endmodule
