module egress_fifo
  import red_pkg::*;
#(
  parameter int ROWS = 2 * EGRESS_FIFO_BLOCKS,
  parameter int ADDR_BITS = $clog2(ROWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] write_ptr,
  input  logic [BEAT_BITS-1:0] write_data,
  input  logic [ADDR_BITS-1:0] read_ptr,
  output logic [BEAT_BITS-1:0] read_data
);

  logic [ROWS-1:0][BEAT_BITS-1:0] storage;

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic                 row_clk;
    logic [BEAT_BITS-1:0] row_data;

    clk_gate u_gate (
      .clk(clk),
      .enable((write && write_ptr == ADDR_BITS'(row)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= write_data;
    end

    assign storage[row] = row_data;
  end

  assign read_data = storage[read_ptr];

endmodule
