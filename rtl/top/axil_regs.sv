module axil_regs
  import red_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_n_pin,
  input  logic                       axil_clk,
  input  logic                       axil_phase,
  input  logic                       s_axil_aresetn,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_BITS-1:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  output logic [1:0]                 s_axil_bresp,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  // the two low address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_BITS-1:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       enable,
  output logic [PORTS-1:0]           mask,
  input  logic [PORTS-1:0]           taking_part,
  input  logic                       busy,
  input  logic [PORTS-1:0]           credit_events,
  input  logic [PORTS-1:0]           sideband_events,
  input  logic [PORTS-1:0]           sequence_events,
  input  logic                       block_event
);

  localparam int COUNTERS = 4;
  localparam int COUNT_CREDIT = 0;
  localparam int COUNT_SIDEBAND = 1;
  localparam int COUNT_SEQUENCE = 2;
  localparam int COUNT_BLOCKS = 3;
  localparam int INCREMENT_BITS = $clog2(PORTS + 1);

  logic                            aw_full;
  logic                            w_full;
  logic [AXIL_ADDR_BITS-1:2]       write_addr;
  logic [31:0]                     write_value;
  logic [3:0]                      write_strobe;
  logic                            aw_take;
  logic                            w_take;
  logic                            write_issue;
  logic                            aw_full_next;
  logic                            w_full_next;
  logic                            bvalid_next;
  logic                            ar_take;
  logic                            read_busy;
  logic                            read_busy_next;
  logic                            read_taken;
  logic [AXIL_ADDR_BITS-1:2]       read_addr;
  logic                            read_sample;
  logic [31:0]                     read_value;
  logic [31:0]                     read_hold;
  logic                            reset_pin_held;

  logic                            write_apply;
  logic [AXIL_ADDR_BITS-1:0]       apply_addr;
  logic [COUNTERS-1:0][PORTS-1:0]  event_q;
  logic [COUNTERS-1:0][INCREMENT_BITS-1:0] increment;
  logic [COUNTERS-1:0][31:0]       counter;
  logic [COUNTERS-1:0]             counter_clear;
  logic [PORTS:0]                  status;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write channel: address and data in either order, one write in progress
  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign write_issue = aw_full && w_full;
  assign aw_full_next = !write_issue && (aw_full || aw_take);
  assign w_full_next = !write_issue && (w_full || w_take);
  assign bvalid_next = write_issue || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axil_awready <= !aw_full_next && !bvalid_next;
      s_axil_wready <= !w_full_next && !bvalid_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      write_addr <= s_axil_awaddr[AXIL_ADDR_BITS-1:2];
    end
    if (w_take) begin
      write_value <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // read channel: the registers are sampled in the clk cycle after acceptance, the same cycle
  // in which a write accepted at that edge is applied, so a read and a write of one counter
  // accepted together see exactly the value before the clear
  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign read_busy_next = ar_take || (read_busy && !(s_axil_rvalid && s_axil_rready));

  always_ff @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      read_busy <= 1'b0;
      read_taken <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_busy <= read_busy_next;
      read_taken <= ar_take;
      s_axil_arready <= !read_busy_next;
      s_axil_rvalid <= read_taken || (s_axil_rvalid && !s_axil_rready);
    end
  end

  always_ff @(posedge axil_clk) begin
    if (ar_take) begin
      read_addr <= s_axil_araddr[AXIL_ADDR_BITS-1:2];
    end
    if (read_taken && !reset_pin_held) begin
      s_axil_rdata <= '0;
    end else if (read_taken) begin
      s_axil_rdata <= read_hold;
    end
  end

  always_comb begin
    case ({read_addr, 2'b00})
      REG_CTRL: read_value = {31'd0, enable};
      REG_MASK: read_value = {{(32-PORTS){1'b0}}, mask};
      REG_STATUS: read_value = {{(31-PORTS){1'b0}}, status};
      REG_ERR_CREDIT: read_value = counter[COUNT_CREDIT];
      REG_ERR_SIDEBAND: read_value = counter[COUNT_SIDEBAND];
      REG_ERR_SEQUENCE: read_value = counter[COUNT_SEQUENCE];
      REG_BLOCKS: read_value = counter[COUNT_BLOCKS];
      default: read_value = '0;
    endcase
  end

  // clk side: the first clk edge after an axil_clk edge applies a write and samples a read.
  // A read held across a core reset takes the reset values, and so does one answered at the
  // last axil_clk edge before the clock stops once the reset has been registered, since the
  // master sees it only after the reset.
  assign write_apply = write_issue && !axil_phase;
  assign read_sample = read_taken && !axil_phase;
  assign apply_addr = {write_addr, 2'b00};

  always_ff @(posedge clk) begin
    reset_pin_held <= rst_n_pin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (read_sample) begin
      read_hold <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      mask <= '0;
    end else if (write_apply) begin
      if (apply_addr == REG_CTRL && write_strobe[0]) begin
        enable <= write_value[0];
      end
      if (apply_addr == REG_MASK) begin
        for (int b = 0; b < PORTS / 8; b++) begin
          if (write_strobe[b]) begin
            mask[8*b +: 8] <= write_value[8*b +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {busy, taking_part};
    end
  end

  // error and block counters, clear then add
  assign counter_clear[COUNT_CREDIT] = write_apply && apply_addr == REG_ERR_CREDIT;
  assign counter_clear[COUNT_SIDEBAND] = write_apply && apply_addr == REG_ERR_SIDEBAND;
  assign counter_clear[COUNT_SEQUENCE] = write_apply && apply_addr == REG_ERR_SEQUENCE;
  assign counter_clear[COUNT_BLOCKS] = write_apply && apply_addr == REG_BLOCKS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      increment <= '0;
      counter <= '0;
    end else begin
      event_q[COUNT_CREDIT] <= credit_events;
      event_q[COUNT_SIDEBAND] <= sideband_events;
      event_q[COUNT_SEQUENCE] <= sequence_events;
      event_q[COUNT_BLOCKS] <= {{(PORTS-1){1'b0}}, block_event};
      for (int c = 0; c < COUNTERS; c++) begin
        increment[c] <= increment_of(event_q[c]);
        counter[c] <= (counter_clear[c] ? 32'd0 : counter[c]) + 32'(increment[c]);
      end
    end
  end

  // population count as a balanced adder tree in heap order
  function automatic logic [INCREMENT_BITS-1:0] increment_of(input logic [PORTS-1:0] events);
    logic [INCREMENT_BITS-1:0] node [2*PORTS-1];
    for (int p = 0; p < PORTS; p++) begin
      node[PORTS-1+p] = INCREMENT_BITS'(events[p]);
    end
    for (int n = PORTS - 2; n >= 0; n--) begin
      node[n] = node[2*n+1] + node[2*n+2];
    end
    return node[0];
  endfunction

endmodule
