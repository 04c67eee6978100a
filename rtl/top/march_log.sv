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
  logic [ADDR_BITS-1:0] mismatch_addr;
  logic                 mismatch_any;

  // Register the failing bits of each read
  // The macro output arrives without a register, so it is compared before anything else.
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= '0;
    end else begin
      mismatch <= check_valid ? (read_data ^ {DATA_BITS{check_expected}}) : '0;
    end
  end

  // Reduce the failing bits in a cycle of their own
  // fail_bits follows every read until the first failure, so it already holds the failing
  // word when the registered reduction stops it one cycle later. A passing read leaves 0.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mismatch_any <= 1'b0;
      mismatch_addr <= '0;
    end else begin
      mismatch_any <= |mismatch;
      mismatch_addr <= log_addr;
    end
  end

  // Keep the first failing read
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      failed <= 1'b0;
      fail_addr <= '0;
      fail_bits <= '0;
    end else if (!failed) begin
      if (mismatch_any) begin
        failed <= 1'b1;
        fail_addr <= mismatch_addr;
      end else begin
        fail_bits <= mismatch;
      end
    end
  end

endmodule
