// FFT sample port registers
module fft_output (
  input  logic               clk_half,
  input  logic               rst_half_n,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_start,
  input  logic               drain,
  output logic               fft_valid,
  output logic signed [11:0] fft_i,
  output logic signed [11:0] fft_q,
  output logic               fft_start
);

  // The derotator holds its sample until the next one, so the data need no enable. Samples go
  // on during the reset drain, so that a window cut by the reset can complete in the FFT.
  always_ff @(posedge clk_half or negedge rst_half_n)
    if (!rst_half_n) begin
      fft_valid <= 1'b0;
      fft_i <= '0;
      fft_q <= '0;
      fft_start <= 1'b0;
    end else begin
      fft_valid <= in_valid;
      fft_i <= in_i;
      fft_q <= in_q;
      fft_start <= in_valid && in_start && !drain;
    end

endmodule
