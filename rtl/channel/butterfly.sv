// Radix-2 butterfly
module butterfly #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         fft_active,
  input  logic                         point_valid,
  input  logic                         point_upper,
  input  logic                         point_bank,
  input  logic [31:0]                  point,
  input  logic                         pair_valid,
  input  logic [63:0]                  pair_word0,
  input  logic [63:0]                  pair_word1,
  input  logic                         pair_swap,
  input  logic                         pair_last_stage,
  input  logic signed [15:0]           twiddle_re,
  input  logic signed [15:0]           twiddle_im,
  output logic                         mult_valid,
  output logic [MULTIPLIERS-1:0][15:0] mult_a,
  output logic [MULTIPLIERS-1:0][15:0] mult_b,
  input  logic [MULTIPLIERS-1:0][31:0] product,
  output logic [63:0]                  bank0_write_data,
  output logic [63:0]                  bank1_write_data
);

  localparam int BEATS = 4 / MULTIPLIERS;

  logic                      pipeline_clk;
  logic [63:0]               hold_word;
  logic                      hold_swap;
  logic                      hold_last;
  logic [BEATS-1:0]          second_line;
  logic                      sum_valid;
  logic [63:0]               sum_word;
  logic                      sum_index;
  logic                      sum_swap;
  logic                      sum_last;
  logic signed [15:0]        sum_re;
  logic signed [15:0]        sum_im;
  logic signed [16:0]        diff_re;
  logic signed [16:0]        diff_im;
  logic [1+BEATS:0]          tag_valid;
  logic [1+BEATS:0]          tag_index;
  logic [1+BEATS:0]          tag_swap;
  logic [1+BEATS:0]          tag_last;
  logic signed [15:0]        d_re;
  logic signed [15:0]        d_im;
  logic [2:0][31:0]          a_out_line;
  logic                      imag_beat;
  logic signed [33:0]        result_re_full;
  logic signed [33:0]        result_im_full;
  logic signed [15:0]        result_re;
  logic signed [15:0]        result_im;
  logic                      re_load;
  logic                      im_load;
  logic                      re_index;
  logic                      re_swap;
  logic                      re_last;
  logic                      im_index;
  logic                      im_swap;
  logic                      im_last;
  logic                      a_bank;
  logic                      a_half;
  logic                      b_bank;
  logic                      b_half;
  logic                      b_im_bank;
  logic                      b_im_half;
  logic [1:0][1:0]           write_load;
  logic [1:0][1:0]           write_clk;
  logic [1:0][1:0][31:0]     write_data;

  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      saturate16 = 16'sd32767;
    end else if (value < -34'sd32768) begin
      saturate16 = -16'sd32768;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Gate the pipeline registers outside the transform
  iqe_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (fft_active),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // Keep the second word for the second butterfly
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_word   <= '0;
      hold_swap   <= 1'b0;
      hold_last   <= 1'b0;
      second_line <= '0;
    end else begin
      if (pair_valid) begin
        hold_word <= pair_word1;
        hold_swap <= pair_swap;
        hold_last <= pair_last_stage;
      end
      second_line <= BEATS'({second_line, pair_valid});
    end
  end

  // Sum and difference with rounding by one bit
  assign sum_valid = pair_valid | second_line[BEATS-1];
  assign sum_index = ~pair_valid;
  assign sum_word = pair_valid ? pair_word0 : hold_word;
  assign sum_swap = pair_valid ? pair_swap : hold_swap;
  assign sum_last = pair_valid ? pair_last_stage : hold_last;

  assign sum_re = 16'((17'(signed'(sum_word[31:16])) + 17'(signed'(sum_word[63:48])) + 17'sd1) >>> 1);
  assign sum_im = 16'((17'(signed'(sum_word[15:0])) + 17'(signed'(sum_word[47:32])) + 17'sd1) >>> 1);
  assign diff_re = 17'((18'(signed'(sum_word[31:16])) - 18'(signed'(sum_word[63:48])) + 18'sd1) >>> 1);
  assign diff_im = 17'((18'(signed'(sum_word[15:0])) - 18'(signed'(sum_word[47:32])) + 18'sd1) >>> 1);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_re          <= '0;
      d_im          <= '0;
      a_out_line[0] <= '0;
    end else if (sum_valid) begin
      d_re          <= (diff_re[16:15] == 2'b01) ? 16'sd32767 : diff_re[15:0];
      d_im          <= (diff_im[16:15] == 2'b01) ? 16'sd32767 : diff_im[15:0];
      a_out_line[0] <= {sum_re, sum_im};
    end
  end

  // Follow each butterfly to its results
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      tag_index     <= '0;
      tag_swap      <= '0;
      tag_last      <= '0;
      a_out_line[1] <= '0;
      a_out_line[2] <= '0;
    end else begin
      tag_valid     <= {tag_valid[BEATS:0], sum_valid};
      tag_index     <= {tag_index[BEATS:0], sum_index};
      tag_swap      <= {tag_swap[BEATS:0], sum_swap};
      tag_last      <= {tag_last[BEATS:0], sum_last};
      a_out_line[1] <= a_out_line[0];
      a_out_line[2] <= a_out_line[1];
    end
  end

  // Issue the four products of b_out, over one or two beats
  assign imag_beat = (MULTIPLIERS == 2) && tag_valid[1];
  assign mult_valid = tag_valid[0] | imag_beat;

  always_comb begin
    mult_a = '0;
    mult_b = '0;
    if (MULTIPLIERS == 2) begin
      mult_a[0] = d_re;
      mult_a[1] = d_im;
      mult_b[0] = imag_beat ? twiddle_im : twiddle_re;
      mult_b[1] = imag_beat ? twiddle_re : twiddle_im;
    end else begin
      mult_a[0] = d_re;
      mult_b[0] = twiddle_re;
      mult_a[1] = d_im;
      mult_b[1] = twiddle_im;
      mult_a[MULTIPLIERS-2] = d_re;
      mult_b[MULTIPLIERS-2] = twiddle_im;
      mult_a[MULTIPLIERS-1] = d_im;
      mult_b[MULTIPLIERS-1] = twiddle_re;
    end
  end

  // Round by 2^15 and saturate
  assign result_re_full = 34'(signed'(product[0])) - 34'(signed'(product[1])) + 34'sd16384;
  assign result_im_full = 34'(signed'(product[MULTIPLIERS-2])) + 34'(signed'(product[MULTIPLIERS-1])) + 34'sd16384;
  assign result_re = saturate16(result_re_full >>> 15);
  assign result_im = saturate16(result_im_full >>> 15);

  assign re_load = tag_valid[2];
  assign re_index = tag_index[2];
  assign re_swap = tag_swap[2];
  assign re_last = tag_last[2];
  assign im_load = tag_valid[1 + BEATS];
  assign im_index = tag_index[1 + BEATS];
  assign im_swap = tag_swap[1 + BEATS];
  assign im_last = tag_last[1 + BEATS];

  // Stages 0 to 6 re-pair the outputs on the next bit, the last stage keeps the pairing
  assign a_bank = (re_last ? re_index : 1'b0) ^ re_swap;
  assign a_half = re_last ? 1'b0 : re_index;
  assign b_bank = (re_last ? re_index : 1'b1) ^ re_swap;
  assign b_half = re_last ? 1'b1 : re_index;
  assign b_im_bank = (im_last ? im_index : 1'b1) ^ im_swap;
  assign b_im_half = im_last ? 1'b1 : im_index;

  // Collect the loads of each half of each bank word
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        write_load[bank][half] = (point_valid && (point_bank == bank[0]) && (point_upper == half[0]))
                              || (re_load && (a_bank == bank[0]) && (a_half == half[0]))
                              || (re_load && (b_bank == bank[0]) && (b_half == half[0]))
                              || (im_load && (b_im_bank == bank[0]) && (b_im_half == half[0]));
      end
    end
  end

  // Bank write data, straight from these flops to the macros. Each half of each bank
  // word has its own gate, open in about a quarter of a frame's cycles, because one
  // gate for all four would be open in more than half of them.
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_bank
    for (genvar half = 0; half < 2; half++) begin : g_write_half
      iqe_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load[bank][half]),
        .test_enable (test_enable),
        .gated_clk   (write_clk[bank][half])
      );

      always_ff @(posedge write_clk[bank][half] or negedge rst_n) begin
        if (!rst_n) begin
          write_data[bank][half] <= '0;
        end else begin
          if (point_valid && (point_bank == 1'(bank)) && (point_upper == 1'(half))) begin
            write_data[bank][half] <= point;
          end
          if (re_load && (a_bank == 1'(bank)) && (a_half == 1'(half))) begin
            write_data[bank][half] <= a_out_line[2];
          end
          if (re_load && (b_bank == 1'(bank)) && (b_half == 1'(half))) begin
            write_data[bank][half][31:16] <= result_re;
          end
          if (im_load && (b_im_bank == 1'(bank)) && (b_im_half == 1'(half))) begin
            write_data[bank][half][15:0] <= result_im;
          end
        end
      end
    end
  end

  assign bank0_write_data = {write_data[0][1], write_data[0][0]};
  assign bank1_write_data = {write_data[1][1], write_data[1][0]};

endmodule
