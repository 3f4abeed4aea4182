module idu_length_scan #(
  parameter SPAN = 1,
  parameter COUNT = 32,
  parameter ELEMENT = 59
) (
  input [COUNT*ELEMENT-1:0] below,
  output [COUNT*ELEMENT-1:0] above
);

  genvar x;

  // a start on a prefix takes the run that follows it, with its prefix flags
  generate
    for (x = 0; x < COUNT; x = x + 1) begin : g_position
      wire [ELEMENT-1:0] near;
      wire [ELEMENT-1:0] far;
      wire [3:0] distance;

      assign near = below[ELEMENT*x +: ELEMENT];

      if (x + SPAN < COUNT) begin : g_inside
        assign far = below[ELEMENT*(x+SPAN) +: ELEMENT];
      end else begin : g_outside
        assign far = {{(ELEMENT-1){1'b0}}, 1'b1};
      end

      assign distance = far[4:1] | SPAN[3:0];
      assign above[ELEMENT*x +: ELEMENT] = near[0] ? {far[ELEMENT-1:11], near[10:5] | far[10:5], distance, far[0]} : near;
    end
  endgenerate

endmodule
