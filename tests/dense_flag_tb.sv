module dense_flag_tb;
  reg clk;
  reg [127:0] data;
  wire fetch_ready;
  integer file;
  integer code;
  integer m64;
  integer d32;
  integer most;
  integer windows;
  integer nine;
  integer refuted;
  integer wrong;

  idu_fetch_buffer dut (
    .clk(clk), .reset(1'b0), .scan_en(1'b0), .fetch_valid(1'b0), .fetch_type(1'b0), .fetch_addr(48'd0),
    .fetch_data(data), .fetch_ready(fetch_ready), .redir_valid(1'b0), .redir_addr(48'd0), .pop(1'b0),
    .spend(1'b0), .raise(2'd0), .refund(3'd0), .forecast(2'd0)
  );

  // each line: m64 d32 window most-starts, the window as 32 hex digits with byte 0 last
  // the bounds are registered at the transfer and refute the window in the next cycle, so each window
  // is held over one clock edge
  initial begin
    string name;
    clk = 1'b0;
    if (!$value$plusargs("windows=%s", name))
      $fatal(1, "no +windows= file");
    windows = 0;
    nine = 0;
    refuted = 0;
    wrong = 0;
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", name);
    while (!$feof(file)) begin
      code = $fscanf(file, "%d %d %h %d\n", m64, d32, data, most);
      if (code != 4)
        $fatal(1, "unparsed line after %0d windows", windows);
      force dut.mode = {d32[0], m64[0]};
      #1;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      #1;
      windows = windows + 1;
      if (dut.nine)
        nine = nine + 1;
      if (dut.nine && dut.refuted)
        refuted = refuted + 1;
      if (most >= 13 && !(dut.nine && !dut.refuted)) begin
        wrong = wrong + 1;
        if (wrong <= 5)
          $display("not dense: m64 %0d d32 %0d window %h with %0d starts", m64, d32, data, most);
      end
    end
    $display("DENSE windows %0d nine %0d refuted %0d wrong %0d", windows, nine, refuted, wrong);
    $finish;
  end
endmodule
