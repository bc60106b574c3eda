// Sorgue-IQE testbench package
package iqe_tb_pkg;

  localparam int CHANNELS = 4;
  localparam int FRAME_SAMPLES = 256;
  localparam int PAIRS = 128;
  localparam int TAPS = 12;
  localparam int PACKET_WORDS = 13;

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h001;
  localparam logic [11:0] ADDR_CONTROL    = 12'h002;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h003;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_RESTART    = 12'h005;
  localparam logic [11:0] ADDR_SNAP_COUNT = 12'h006;

  localparam logic [31:0] ID_VALUE        = 32'h4951_4501;
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_140F;
  localparam logic [31:0] CONTROL_FIELDS  = 32'h0000_1FFF;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0100;
  localparam logic [31:0] NO_ESTIMATE     = 32'h0800_0800;

  function automatic logic [11:0] frames_addr(int channel);
    return 12'(12'h010 + 4 * channel);
  endfunction

  function automatic logic [11:0] grid_span_addr(int channel);
    return 12'(12'h011 + 4 * channel);
  endfunction

  function automatic logic [11:0] max_cycles_addr(int channel);
    return 12'(12'h012 + 4 * channel);
  endfunction

  function automatic logic [11:0] tap_seq_addr(int channel);
    return 12'(12'h013 + 4 * channel);
  endfunction

  function automatic logic [11:0] tap_addr(int channel, int index);
    return 12'(12'h200 + 16 * channel + index);
  endfunction

  function automatic logic [11:0] est_addr(int channel, int pair);
    return 12'(12'h400 + 128 * channel + pair);
  endfunction

  function automatic logic [11:0] stat_addr(int channel, int pair, int item);
    return 12'(12'h800 + 512 * channel + 4 * pair + item);
  endfunction

  // Windows answer later than the 4-cycle bound of the other registers
  function automatic bit is_window(logic [11:0] addr);
    return addr >= 12'h200;
  endfunction

  function automatic logic [31:0] control_word(logic [3:0] enable, logic [3:0] hold, int n,
                                               bit solver_enable);
    return {19'd0, solver_enable, 4'(n), hold, enable};
  endfunction

  // Stored value of a written n
  function automatic int clamp_period(int n);
    if (n < 2) return 2;
    if (n > 10) return 10;
    return n;
  endfunction

  // Packet header
  function automatic logic [31:0] header_word(int channel, int sequence_number, int status, int occupied);
    return {1'b0, 7'(occupied), 6'd0, 2'(status), 8'(sequence_number), 6'd0, 2'(channel)};
  endfunction

  // Accumulator arithmetic
  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  function automatic bit fits32(longint value);
    return value == sat32(value);
  endfunction

  function automatic int next_count(int count, int n);
    if (count == (1 << (n + 1))) return (1 << n) + 1;
    return count + 1;
  endfunction

  function automatic int count_after(int passes, int n);
    int count = 1;
    for (int pass = 1; pass < passes; pass++) begin
      count = next_count(count, n);
    end
    return count;
  endfunction

  // Sum after a clear pass and passes - 1 further passes
  function automatic longint sum_after(longint q, int passes, int n);
    longint sum = sat32(q);
    int count = 1;
    for (int pass = 1; pass < passes; pass++) begin
      if (count == (1 << (n + 1))) begin
        sum = sat32(((sum + 1) >>> 1) + q);
      end else begin
        sum = sat32(sum + q);
      end
      count = next_count(count, n);
    end
    return sum;
  endfunction

  // Sum at a count when the passes since the clear are not known.
  // Up to 2^n the period has not halved yet, and above it the sum is
  // count * q only while 2^(n+1) * q cannot saturate.
  function automatic bit sum_for_count(longint q, int count, int n, output longint sum);
    sum = 0;
    if (count <= (1 << n)) begin
      sum = sat32(q * count);
      return 1;
    end
    if (fits32(q * (1 << (n + 1)))) begin
      sum = q * count;
      return 1;
    end
    return 0;
  endfunction

endpackage
