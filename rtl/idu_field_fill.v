module idu_field_fill (
  input [127:0] template,

  input [5:0] reg_word,
  input [5:0] reg_byte,
  input [5:0] rm_word,
  input [5:0] rm_byte,
  input [5:0] index,
  input [5:0] opcode_word,
  input [5:0] opcode_byte,

  input [1:0] operand_size,
  input [1:0] plain_operand_size,
  input [1:0] stack_size,
  input [1:0] plain_stack_size,
  input [1:0] address_size,

  input [1:0] sib_scale,
  input [31:0] immediate_low,
  input [31:0] immediate_high,
  input [31:0] displacement,

  output [63:0] op_a,
  output [63:0] op_b
);

  wire [47:0] skeleton_a;
  wire [47:0] skeleton_b;
  wire [31:0] selects;

  assign skeleton_a = template[47:0];
  assign skeleton_b = template[95:48];
  assign selects = template[127:96];

  // operation size
  wire [1:0] rule;
  wire prefix_counted;
  reg [1:0] rule_size;
  wire [1:0] size_a;
  wire [1:0] size_b;

  assign rule = selects[23:22];
  assign prefix_counted = selects[29:28] != 2'd1;

  always @(*) begin
    case (rule)
      2'd1: rule_size = prefix_counted ? operand_size : plain_operand_size;
      2'd2: rule_size = prefix_counted ? stack_size : plain_stack_size;
      default: rule_size = address_size;
    endcase
  end

  assign size_a = (rule == 2'd0) ? skeleton_a[35:34] : rule_size;
  assign size_b = (rule == 2'd0) ? skeleton_b[35:34] : rule_size;

  // every size rule gives 16 bits or more, so only rule 0 can make a byte operation
  wire byte_a;
  wire byte_b;
  wire [5:0] reg_a;
  wire [5:0] reg_b;
  wire [5:0] rm_a;
  wire [5:0] rm_b;
  wire [5:0] opcode_a;
  wire [5:0] opcode_b;

  assign byte_a = (rule == 2'd0) & (skeleton_a[35:34] == 2'd0);
  assign byte_b = (rule == 2'd0) & (skeleton_b[35:34] == 2'd0);
  assign reg_a = byte_a ? reg_byte : reg_word;
  assign reg_b = byte_b ? reg_byte : reg_word;
  assign rm_a = byte_a ? rm_byte : rm_word;
  assign rm_b = byte_b ? rm_byte : rm_word;
  assign opcode_a = byte_a ? opcode_byte : opcode_word;
  assign opcode_b = byte_b ? opcode_byte : opcode_word;

  function [5:0] register_field;
    input [2:0] choice;
    input [5:0] skeleton;
    input [5:0] from_reg;
    input [5:0] from_rm;
    input [5:0] from_index;
    input [5:0] from_opcode;
    begin
      case (choice)
        3'd1: register_field = from_reg;
        3'd2: register_field = from_rm;
        3'd3: register_field = from_index;
        3'd4: register_field = from_opcode;
        default: register_field = skeleton;
      endcase
    end
  endfunction

  function [31:0] immediate_field;
    input [1:0] choice;
    input [15:0] skeleton;
    input [31:0] low;
    input [31:0] offset;
    input [31:0] high;
    begin
      case (choice)
        2'd1: immediate_field = low;
        2'd2: immediate_field = offset;
        2'd3: immediate_field = high;
        default: immediate_field = {{16{skeleton[15]}}, skeleton};
      endcase
    end
  endfunction

  // scale
  wire [1:0] scale_a;
  wire [1:0] scale_b;

  assign scale_a = selects[24] ? sib_scale : skeleton_a[37:36];
  assign scale_b = selects[24] ? sib_scale : skeleton_b[37:36];

  // filled operations
  wire [63:0] filled_a;
  wire [63:0] filled_b;

  assign filled_a = {
    1'b1,
    skeleton_a[46:38],
    scale_a,
    size_a,
    register_field(selects[2:0], skeleton_a[33:28], reg_a, rm_a, index, opcode_a),
    register_field(selects[5:3], skeleton_a[27:22], reg_a, rm_a, index, opcode_a),
    register_field(selects[8:6], skeleton_a[21:16], reg_a, rm_a, index, opcode_a),
    immediate_field(selects[10:9], skeleton_a[15:0], immediate_low, displacement, immediate_high)
  };

  assign filled_b = {
    1'b1,
    skeleton_b[46:38],
    scale_b,
    size_b,
    register_field(selects[13:11], skeleton_b[33:28], reg_b, rm_b, index, opcode_b),
    register_field(selects[16:14], skeleton_b[27:22], reg_b, rm_b, index, opcode_b),
    register_field(selects[19:17], skeleton_b[21:16], reg_b, rm_b, index, opcode_b),
    immediate_field(selects[21:20], skeleton_b[15:0], immediate_low, displacement, immediate_high)
  };

  assign op_a = skeleton_a[47] ? filled_a : 64'd0;
  assign op_b = skeleton_b[47] ? filled_b : 64'd0;

endmodule
