module egress
  import red_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,
  input  logic [TILES/2-1:0][ELEMENT_BITS-1:0] inner_result,
  input  logic [TILES/2-1:0][ELEMENT_BITS-1:0] outer_result,
  input  logic                                side_write,
  input  logic [SEQ_BITS-1:0]                 side_seq,
  input  logic [SCALE_BITS-1:0]               side_max_scale,
  input  logic                                side_nan,
  input  logic                                lead_write,
  input  logic [BMAX_BITS-1:0]                block_lead,
  input  logic                                beat_write,
  input  logic                                egr_ready,
  output logic                                egr_valid,
  output logic [BEAT_BITS-1:0]                egr_data,
  output logic [SIDE_BITS-1:0]                egr_side,
  output logic                                release_block
);

  localparam int INNER = TILES / 2;
  localparam int INNER_DELAY = 3;
  localparam int BLOCK_BITS = $clog2(EGRESS_FIFO_BLOCKS);
  localparam int BEAT_PTR_BITS = BLOCK_BITS + 1;
  localparam int EXP_BITS = SCALE_BITS + 2;
  localparam int ELEMENT_LEAD = ELEMENT_BITS - 1;

  logic [INNER_DELAY-1:0][INNER-1:0][ELEMENT_BITS-1:0] inner_stage;
  logic [INNER-1:0][ELEMENT_BITS-1:0]                  outer_stage;
  logic [BEAT_BITS-1:0]                                beat;

  logic [SEQ_BITS-1:0]                                 entry_seq [EGRESS_FIFO_BLOCKS];
  logic [SCALE_BITS-1:0]                               entry_scale [EGRESS_FIFO_BLOCKS];
  logic [EGRESS_FIFO_BLOCKS-1:0]                       entry_nan;
  logic [BLOCK_BITS-1:0]                               side_ptr;
  logic [BLOCK_BITS-1:0]                               lead_ptr;
  logic [BEAT_PTR_BITS-1:0]                            write_ptr;
  logic [BEAT_PTR_BITS-1:0]                            read_ptr;

  logic [SCALE_BITS-1:0]                               lead_max_scale;
  logic signed [EXP_BITS-1:0]                          base_scale;
  logic signed [EXP_BITS-1:0]                          lead_excess;
  logic signed [EXP_BITS-1:0]                          out_scale;
  logic                                                scale_overflow;
  logic                                                block_nan;

  logic [BEAT_BITS-1:0]                                fifo_data;
  logic                                                out_load;
  logic                                                out_beat;

  // result de-skew, inner tiles held two cycles longer than the outer ones
  always_ff @(posedge clk) begin
    inner_stage[0] <= inner_result;
    for (int d = 1; d < INNER_DELAY; d++) begin
      inner_stage[d] <= inner_stage[d-1];
    end
    outer_stage <= outer_result;
  end

  // element k of a beat comes from tile k
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      if (k % 8 < 4) begin
        beat[ELEMENT_BITS*k +: ELEMENT_BITS] = inner_stage[INNER_DELAY-1][k - 4 * (k / 8)];
      end else begin
        beat[ELEMENT_BITS*k +: ELEMENT_BITS] = outer_stage[k - 4 - 4 * (k / 8)];
      end
    end
  end

  // output scale from the block maximum scale and the block leading-one position
  assign lead_max_scale = entry_scale[lead_ptr];
  assign base_scale = EXP_BITS'(lead_max_scale) - EXP_BITS'(GUARD_BITS);
  assign lead_excess = block_lead > BMAX_BITS'(ELEMENT_LEAD) ? EXP_BITS'(block_lead - BMAX_BITS'(ELEMENT_LEAD)) : '0;

  always_comb begin
    out_scale = base_scale + lead_excess;
    if (out_scale < 0) begin
      out_scale = '0;
    end
  end

  assign scale_overflow = out_scale > EXP_BITS'(SCALE_NAN - 1);
  assign block_nan = entry_nan[lead_ptr] || scale_overflow;

  // block side entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_ptr <= '0;
      lead_ptr <= '0;
    end else begin
      if (side_write) begin
        side_ptr <= side_ptr + BLOCK_BITS'(1);
      end
      if (lead_write) begin
        lead_ptr <= lead_ptr + BLOCK_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_write) begin
      entry_seq[side_ptr] <= side_seq;
      entry_scale[side_ptr] <= side_max_scale;
      entry_nan[side_ptr] <= side_nan;
    end
    if (lead_write) begin
      entry_scale[lead_ptr] <= block_nan ? SCALE_BITS'(SCALE_NAN) : out_scale[SCALE_BITS-1:0];
      entry_nan[lead_ptr] <= block_nan;
    end
  end

  // beat storage, a NaN block written as zeros
  egress_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(beat_write),
    .write_ptr(write_ptr),
    .write_data(entry_nan[write_ptr[BEAT_PTR_BITS-1:1]] ? '0 : beat),
    .read_ptr(read_ptr),
    .read_data(fifo_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (beat_write) begin
      write_ptr <= write_ptr + BEAT_PTR_BITS'(1);
    end
  end

  // egress register
  assign out_load = (!egr_valid || egr_ready) && read_ptr != write_ptr;
  assign release_block = egr_valid && egr_ready && out_beat;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      egr_valid <= 1'b0;
      read_ptr <= '0;
    end else begin
      if (!egr_valid || egr_ready) begin
        egr_valid <= read_ptr != write_ptr;
      end
      if (out_load) begin
        read_ptr <= read_ptr + BEAT_PTR_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      egr_data <= fifo_data;
      egr_side <= {entry_seq[read_ptr[BEAT_PTR_BITS-1:1]], entry_scale[read_ptr[BEAT_PTR_BITS-1:1]]};
      out_beat <= read_ptr[0];
    end
  end

endmodule
