module port_buf
  import red_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [SIDE_BITS-1:0]  beat_side,
  input  logic                  mask_bit,
  input  logic                  credit_enable,
  input  logic                  pop_read,
  input  logic                  pop_drop,
  input  logic                  load_beat0,
  input  logic                  load_beat1,
  output logic                  taking_part,
  output logic                  head_valid,
  output logic [SEQ_BITS-1:0]   head_seq,
  output logic [SCALE_BITS-1:0] head_scale,
  output logic [BEAT_BITS-1:0]  lanes,
  output logic                  credit_return,
  output logic                  sideband_error,
  output logic                  credit_error
);

  localparam int CREDIT_BITS = 7;
  localparam int ROW_BITS = 2 * BEAT_BITS;

  logic                     phase;

  logic                     held_valid;
  logic [BEAT_BITS-1:0]     held_data;
  logic [SIDE_BITS-1:0]     held_side;
  logic                     side_match;
  logic                     block_done;
  logic                     beat_mismatch;
  logic                     held_load;
  logic                     held_clk;
  logic                     drop_odd;
  logic                     pair_credit;

  logic [BUF_ADDR_BITS-1:0] write_ptr;
  logic [BUF_ADDR_BITS-1:0] read_ptr;
  logic [BUF_ADDR_BITS-1:0] read_ptr_next;
  logic [BUF_ADDR_BITS-1:0] prefetch_ptr;
  logic                     buffer_full;
  logic                     buffer_empty;
  logic                     block_accept;
  logic                     block_reject;
  logic                     staged;
  logic [BEAT_BITS-1:0]     staged_data;
  logic                     stage_load;
  logic                     staged_clk;
  logic                     write_now;
  logic [ROW_BITS-1:0]      write_data;

  logic                     read_go;
  logic                     read_part;
  logic                     discard;
  logic                     leave;
  logic [ROW_BITS-1:0]      read_data;
  logic [SIDE_BITS-1:0]     side_read_data;

  logic                     joined;
  logic                     prefetch;
  logic                     landing;
  logic                     head_pop;
  logic [1:0]               queue_valid;
  logic [SIDE_BITS-1:0]     queue_head;
  logic [SIDE_BITS-1:0]     queue_tail;
  logic [1:0]               popped_valid;
  logic [SIDE_BITS-1:0]     popped_head;
  logic [1:0]               queue_valid_next;
  logic [SIDE_BITS-1:0]     queue_head_next;
  logic [SIDE_BITS-1:0]     queue_tail_next;

  logic [BEAT_BITS-1:0]     holding;
  logic                     holding_clk;
  logic                     holding_part;
  logic                     take_beat0;
  logic                     take_beat1;
  logic                     operand_clk;

  logic [CREDIT_BITS-1:0]   credit_count;
  logic [CREDIT_BITS-1:0]   credit_due;

  // write slot at phase 0, read slot at phase 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // beat pairing
  assign side_match = held_valid && beat_side == held_side;
  assign block_done = beat_valid && side_match;
  assign beat_mismatch = beat_valid && held_valid && !side_match;
  assign held_load = beat_valid && !side_match;
  assign pair_credit = beat_mismatch && drop_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      drop_odd <= 1'b0;
    end else begin
      if (beat_valid) begin
        held_valid <= !side_match;
      end
      if (beat_mismatch) begin
        drop_odd <= !drop_odd;
      end
    end
  end

  clk_gate u_held_gate (
    .clk(clk),
    .enable(held_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= beat_data;
    held_side <= beat_side;
  end

  // participation
  assign taking_part = mask_bit && joined;
  assign buffer_empty = read_ptr == write_ptr && !staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined <= 1'b0;
    end else begin
      joined <= mask_bit && (joined || (buffer_empty && !held_valid));
    end
  end

  // write staging
  assign buffer_full = BUF_ADDR_BITS'(write_ptr + BUF_ADDR_BITS'(1)) == read_ptr;
  assign block_accept = block_done && taking_part && !buffer_full;
  assign block_reject = block_done && !taking_part;
  assign stage_load = phase && block_accept;
  assign write_now = !phase && (block_accept || staged);
  assign write_data = {staged ? staged_data : beat_data, held_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      write_ptr <= '0;
    end else begin
      staged <= stage_load;
      if (write_now) begin
        write_ptr <= write_ptr + BUF_ADDR_BITS'(1);
      end
    end
  end

  clk_gate u_staged_gate (
    .clk(clk),
    .enable(stage_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= beat_data;
  end

  // read side
  assign discard = phase && !taking_part && !read_go && read_ptr != write_ptr;
  assign leave = read_go || pop_drop || discard;
  assign read_ptr_next = leave ? BUF_ADDR_BITS'(read_ptr + BUF_ADDR_BITS'(1)) : read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_go <= 1'b0;
      read_part <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_go <= pop_read;
      read_part <= read_go;
    end
  end

  // memories
  sram_64x256 u_data (
    .clk(clk),
    .enable(write_now || read_go),
    .write(write_now),
    .address(phase ? read_ptr : write_ptr),
    .write_data(write_data),
    .read_data(read_data)
  );

  sram_64x21 u_side (
    .clk(clk),
    .enable(write_now || prefetch),
    .write(write_now),
    .address(phase ? prefetch_ptr : write_ptr),
    .write_data(held_side),
    .read_data(side_read_data)
  );

  // head queue, filled in read slots and taken in the write slot that follows
  assign head_pop = pop_read || pop_drop;
  assign prefetch = phase && taking_part && !queue_valid[1] && prefetch_ptr != write_ptr;

  always_comb begin
    popped_valid = queue_valid;
    popped_head = queue_head;
    if (head_pop) begin
      popped_valid = {1'b0, queue_valid[1]};
      popped_head = queue_tail;
    end

    queue_valid_next = popped_valid;
    queue_head_next = popped_head;
    queue_tail_next = queue_tail;
    if (landing) begin
      if (popped_valid[0]) begin
        queue_valid_next[1] = 1'b1;
        queue_tail_next = side_read_data;
      end else begin
        queue_valid_next[0] = 1'b1;
        queue_head_next = side_read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !taking_part) begin
      queue_valid <= '0;
      landing <= 1'b0;
      prefetch_ptr <= read_ptr_next;
    end else begin
      queue_valid <= queue_valid_next;
      landing <= prefetch;
      if (prefetch) begin
        prefetch_ptr <= prefetch_ptr + BUF_ADDR_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_head <= queue_head_next;
    queue_tail <= queue_tail_next;
  end

  assign head_valid = queue_valid[0];
  assign head_seq = queue_head[SIDE_BITS-1:SCALE_BITS];
  assign head_scale = queue_head[SCALE_BITS-1:0];

  // read registers, both halves taken in the cycle after the read because the next write slot
  // changes the macro output
  clk_gate u_holding_gate (
    .clk(clk),
    .enable(load_beat0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  clk_gate u_operand_gate (
    .clk(clk),
    .enable(load_beat0 || load_beat1 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  // a port outside the block drives zero lanes, so both beats are selected with its read flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_part <= 1'b0;
    end else begin
      holding_part <= read_part;
    end
  end

  assign take_beat0 = load_beat0 && read_part;
  assign take_beat1 = load_beat1 && holding_part;

  always_ff @(posedge holding_clk) begin
    holding <= read_data[ROW_BITS-1:BEAT_BITS];
  end

  always_ff @(posedge operand_clk) begin
    lanes <= (read_data[BEAT_BITS-1:0] & {BEAT_BITS{take_beat0}}) | (holding & {BEAT_BITS{take_beat1}});
  end

  // credit return
  assign credit_return = credit_enable && credit_count != '0;
  assign credit_due = CREDIT_BITS'(leave) + CREDIT_BITS'(block_reject) + CREDIT_BITS'(pair_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(INGRESS_CREDITS);
    end else begin
      credit_count <= credit_count + credit_due - CREDIT_BITS'(credit_return);
    end
  end

  // error events
  assign sideband_error = beat_mismatch;
  assign credit_error = block_done && taking_part && buffer_full;

endmodule
