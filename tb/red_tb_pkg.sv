package red_tb_pkg;

  import red_pkg::*;

  // loop bounds held in variables, because Verilator unrolls constant loops at every call site
  int port_count = PORTS;
  int element_count = ELEMENTS;

  // one ingress beat as queued for a port
  typedef struct packed {
    logic [15:0] delay;
    logic [20:0] side;
    logic [127:0] data;
  } beat_t;

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic int lead_position(input longint root);
    if (root < 0) begin
      return bit_length(~root);
    end
    return bit_length(root);
  endfunction

  // divide by 2^shift, round to nearest with ties to even, clamp to +-127
  function automatic int renormalize(input longint root, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift >= ROOT_BITS) begin
      return 0;
    end
    quotient = root;
    if (shift > 0) begin
      quotient = root >>> shift;
      remainder = root - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end
    if (quotient > 127) begin
      quotient = 127;
    end
    if (quotient < -127) begin
      quotient = -127;
    end
    return int'(quotient);
  endfunction

  // element-wise reduction of one block over the ports in mask
  function automatic void reduce_block(
    input  logic [PORTS-1:0][255:0] data,
    input  logic [PORTS-1:0][7:0]   scale,
    input  logic [PORTS-1:0]        mask,
    output logic [255:0]            result,
    output logic [7:0]              result_scale
  );
    longint value [PORTS];
    int exponent [PORTS];
    longint root [ELEMENTS];
    int e_max;
    int block_lead;
    int shift;
    int e_out;
    bit nan;

    nan = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      if (mask[p] && scale[p] == SCALE_NAN) begin
        nan = 1'b1;
      end
    end

    e_max = 0;
    for (int i = 0; i < element_count; i++) begin
      for (int p = 0; p < port_count; p++) begin
        if (mask[p]) begin
          value[p] = longint'($signed(data[p][8*i +: 8])) <<< GUARD_BITS;
          exponent[p] = int'(scale[p]);
        end else begin
          value[p] = 0;
          exponent[p] = 0;
        end
      end

      // four levels, ports paired in order
      for (int width = port_count; width > 1; width = width / 2) begin
        for (int k = 0; k < width / 2; k++) begin
          int node_exponent;
          int shift_a;
          int shift_b;
          node_exponent = (exponent[2*k] > exponent[2*k+1]) ? exponent[2*k] : exponent[2*k+1];
          shift_a = node_exponent - exponent[2*k];
          shift_b = node_exponent - exponent[2*k+1];
          if (shift_a > 63) begin
            shift_a = 63;
          end
          if (shift_b > 63) begin
            shift_b = 63;
          end
          value[k] = (value[2*k] >>> shift_a) + (value[2*k+1] >>> shift_b);
          exponent[k] = node_exponent;
        end
      end
      root[i] = value[0];
      e_max = exponent[0];
    end

    block_lead = 0;
    for (int i = 0; i < element_count; i++) begin
      if (lead_position(root[i]) > block_lead) begin
        block_lead = lead_position(root[i]);
      end
    end

    shift = 0;
    if (block_lead - 7 > shift) begin
      shift = block_lead - 7;
    end
    if (GUARD_BITS - e_max > shift) begin
      shift = GUARD_BITS - e_max;
    end
    e_out = e_max - GUARD_BITS + shift;

    result = '0;
    result_scale = 8'(e_out);
    if (nan || e_out > 254) begin
      result_scale = 8'(SCALE_NAN);
    end else begin
      for (int i = 0; i < element_count; i++) begin
        result[8*i +: 8] = 8'(renormalize(root[i], shift));
      end
    end
  endfunction

endpackage
