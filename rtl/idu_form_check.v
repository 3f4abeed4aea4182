module idu_form_check (
  input [31:0] selects,
  input memory_form,
  input prefix_none,
  input prefix_66,
  input prefix_f3,
  input prefix_f2,
  input prefix_lock,
  input rex_w,
  output pass
);

  wire form_allowed;
  wire repeat_allowed;
  wire lock_allowed;
  reg prefix_allowed;

  wire size_allowed;

  assign form_allowed = memory_form ? selects[27] : selects[26];
  assign repeat_allowed = selects[30];
  assign size_allowed = ~prefix_66 | selects[25];

  // bit 30 also allows rep as a branch hint, so lock needs the memory form too
  assign lock_allowed = memory_form & repeat_allowed;

  // mandatory prefix
  always @(*) begin
    case (selects[29:28])
      2'd1: prefix_allowed = prefix_66 & prefix_none;
      2'd2: prefix_allowed = prefix_f3 & size_allowed;
      2'd3: prefix_allowed = prefix_f2 & size_allowed;
      default: prefix_allowed = (prefix_none | repeat_allowed) & size_allowed;
    endcase
  end

  assign pass = form_allowed & prefix_allowed & (~prefix_lock | lock_allowed) & (~rex_w | selects[31]);

endmodule
