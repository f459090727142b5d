// Front-end input register
module input_stage (
  input  logic               clk_qtr,
  input  logic               rst_qtr_n,
  input  logic               fe_valid,
  input  logic signed [11:0] fe_i,
  input  logic signed [11:0] fe_q,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output logic               sample_flag
);

  // A slot without a valid sample enters as zero and carries the flag
  always_ff @(posedge clk_qtr or negedge rst_qtr_n)
    if (!rst_qtr_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_flag <= 1'b1;
    end else begin
      sample_i <= fe_valid ? fe_i : 12'sd0;
      sample_q <= fe_valid ? fe_q : 12'sd0;
      sample_flag <= !fe_valid;
    end

endmodule
