// March failure log

module march_log #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 check_valid,
  input  logic                 check_expected,
  input  logic [ADDR_BITS-1:0] log_addr,
  input  logic [DATA_BITS-1:0] read_data,
  output logic                 failed,
  output logic [ADDR_BITS-1:0] fail_addr,
  output logic [DATA_BITS-1:0] fail_bits
);

  logic [DATA_BITS-1:0] mismatch;

  // Register the failing bits of each read
  // The macro output arrives without a register, so it is compared before anything else.
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= '0;
    end else begin
      mismatch <= check_valid ? (read_data ^ {DATA_BITS{check_expected}}) : '0;
    end
  end

  // Keep the first failing read
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      failed <= 1'b0;
      fail_addr <= '0;
      fail_bits <= '0;
    end else if (!failed && (|mismatch)) begin
      failed <= 1'b1;
      fail_addr <= log_addr;
      fail_bits <= mismatch;
    end
  end

endmodule
