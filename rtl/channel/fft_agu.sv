// Bank address generator
module fft_agu #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    point_valid,
  input  logic                    point_upper,
  input  logic [6:0]              point_word,
  output logic                    load_bank,
  input  logic                    fft_start,
  output logic                    fft_active,
  output logic                    fft_done,
  output logic                    pair_valid,
  output logic [63:0]             pair_word0,
  output logic [63:0]             pair_word1,
  output logic                    pair_swap,
  output logic                    pair_last_stage,
  output logic signed [15:0]      twiddle_re,
  output logic signed [15:0]      twiddle_im,
  input  logic                    bin_read,
  input  logic [6:0]              bin_pair,
  output logic                    bin_k_valid,
  output logic [31:0]             bin_k,
  output logic                    bin_m_valid,
  output logic [31:0]             bin_m,
  output logic [1:0]              bank_enable,
  output logic [1:0]              bank_write,
  output logic [1:0][5:0]         bank_addr,
  input  logic [1:0][63:0]        bank_read_data
);

  // A pair of words is read every PERIOD cycles and written back LATENCY cycles later
  localparam int BEATS = 4 / MULTIPLIERS;
  localparam int PERIOD = 2 * BEATS;
  localparam int LATENCY = 5 + 2 * BEATS;

  function automatic logic [6:0] spread(input logic [5:0] pair, input logic [2:0] position);
    logic [6:0] low_mask;
    logic [6:0] high_mask;
    low_mask = (7'd1 << position) - 7'd1;
    high_mask = ~((7'd2 << position) - 7'd1);
    spread = (({1'b0, pair} << 1) & high_mask) | ({1'b0, pair} & low_mask);
  endfunction

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bitrev8[bit_index] = value[7 - bit_index];
    end
  endfunction

  logic                    reading;
  logic [2:0]              stage;
  logic [5:0]              read_pair;
  logic [5:0]              write_pair;
  logic [1:0]              slot;
  logic [LATENCY-1:0]      issue_line;
  logic                    read_issue;
  logic                    write_issue;
  logic                    write_pair_load;
  logic                    write_pair_clk;
  logic [2:0]              position;
  logic                    last_stage;
  logic [6:0]              read_word0;
  logic [5:0]              read_word1;
  logic                    read_swap;
  logic [5:0]              read_twiddle;
  logic [6:0]              write_word0;
  logic [5:0]              write_word1;
  logic                    write_swap;
  logic [2:0]              tag_swap;
  logic [2:0]              tag_last;
  logic [1:0][5:0]         tag_twiddle;
  logic [6:0]              twiddle_index;
  logic [6:0]              second_index;
  logic signed [15:0]      rom_re;
  logic signed [15:0]      rom_im;
  logic                    load_write;
  logic [7:0]              point_k;
  logic [7:0]              point_m;
  logic                    bank_k;
  logic                    bank_m;
  logic                    m_conflict;
  logic                    m_pending;
  logic [6:0]              m_pending_word;
  logic                    m_pending_half;
  logic                    pending_clk;
  logic                    m_issue;
  logic [6:0]              m_issue_word;
  logic                    m_issue_half;
  logic [2:0]              k_valid_line;
  logic [2:0]              k_bank_line;
  logic [2:0]              k_half_line;
  logic [2:0]              m_valid_line;
  logic [2:0]              m_bank_line;
  logic [2:0]              m_half_line;

  // Load writes a word when its upper point arrives
  assign load_bank = ^point_word;
  assign load_write = point_valid & point_upper;

  // Stage sequencing
  assign read_issue = reading & (slot == 2'd0);
  assign write_issue = issue_line[LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_active <= 1'b0;
      reading    <= 1'b0;
      read_pair  <= '0;
      slot       <= '0;
      fft_done   <= 1'b0;
    end else begin
      fft_done <= 1'b0;
      if (fft_start) begin
        fft_active <= 1'b1;
        reading    <= 1'b1;
        read_pair  <= '0;
        slot       <= '0;
      end else if (fft_active) begin
        if (reading) begin
          slot <= (slot == 2'(PERIOD - 1)) ? 2'd0 : slot + 2'd1;
        end
        if (read_issue) begin
          read_pair <= read_pair + 6'd1;
          if (read_pair == 6'd63) begin
            reading <= 1'b0;
          end
        end
        if (write_issue) begin
          if (write_pair == 6'd63) begin
            if (stage == 3'd7) begin
              fft_active <= 1'b0;
              fft_done   <= 1'b1;
            end else begin
              reading <= 1'b1;
              slot    <= '0;
            end
          end
        end
      end
    end
  end

  // Gate the write pair and stage outside write-backs
  assign write_pair_load = fft_start | write_issue;

  iqe_clock_gate u_write_pair_gate (
    .clk         (clk),
    .enable      (write_pair_load),
    .test_enable (test_enable),
    .gated_clk   (write_pair_clk)
  );

  always_ff @(posedge write_pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '0;
      write_pair <= '0;
    end else if (fft_start) begin
      stage      <= '0;
      write_pair <= '0;
    end else if (fft_active && write_issue) begin
      write_pair <= write_pair + 6'd1;
      if ((write_pair == 6'd63) && (stage != 3'd7)) begin
        stage <= stage + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_line <= '0;
    end else begin
      issue_line <= {issue_line[LATENCY-2:0], read_issue};
    end
  end

  // Word pairs differ in bit c - 1 of the word index, and in bit 0 at the last stage
  assign last_stage = (stage == 3'd7);
  assign position = last_stage ? 3'd0 : 3'd6 - stage;

  assign read_word0 = spread(read_pair, position);
  assign read_word1 = 6'(read_word0 | (7'd1 << position));
  assign read_swap = ^read_word0;
  assign read_twiddle = last_stage ? 6'd0 : 6'(read_pair << stage);

  assign write_word0 = spread(write_pair, position);
  assign write_word1 = 6'(write_word0 | (7'd1 << position));
  assign write_swap = ^write_word0;

  // Carry the bank order and twiddle of each pair to its read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_swap    <= '0;
      tag_last    <= '0;
      tag_twiddle <= '0;
    end else begin
      tag_swap    <= {tag_swap[1:0], read_swap};
      tag_last    <= {tag_last[1:0], last_stage};
      tag_twiddle <= {tag_twiddle[0], read_twiddle};
    end
  end

  assign pair_valid = issue_line[2];
  assign pair_swap = tag_swap[2];
  assign pair_last_stage = tag_last[2];
  assign pair_word0 = tag_swap[2] ? bank_read_data[1] : bank_read_data[0];
  assign pair_word1 = tag_swap[2] ? bank_read_data[0] : bank_read_data[1];

  // Twiddles, the second butterfly of a pair is 64 steps further
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index <= '0;
      second_index  <= '0;
    end else begin
      if (issue_line[1]) begin
        twiddle_index <= {1'b0, tag_twiddle[1]};
        second_index  <= {~tag_last[1], tag_twiddle[1]};
      end
      if (issue_line[1 + BEATS]) begin
        twiddle_index <= second_index;
      end
    end
  end

  twiddle_rom u_twiddle_rom (
    .index      (twiddle_index),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re <= '0;
      twiddle_im <= '0;
    end else begin
      twiddle_re <= rom_re;
      twiddle_im <= rom_im;
    end
  end

  // Locate the two bins of a mirror pair in the bit-reversed output
  assign point_k = bitrev8({1'b0, bin_pair});
  assign point_m = bitrev8((bin_pair == 7'd0) ? 8'd128 : 8'(9'd256 - {2'b0, bin_pair}));
  assign bank_k = ^point_k[7:1];
  assign bank_m = ^point_m[7:1];
  assign m_conflict = bin_read & (bank_k == bank_m);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pending <= 1'b0;
    end else begin
      m_pending <= m_conflict;
    end
  end

  // Gate the held bin outside the bin reads
  iqe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (bin_read),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pending_word <= '0;
      m_pending_half <= 1'b0;
    end else if (m_conflict) begin
      m_pending_word <= point_m[7:1];
      m_pending_half <= point_m[0];
    end
  end

  assign m_issue = (bin_read & ~m_conflict) | m_pending;
  assign m_issue_word = m_pending ? m_pending_word : point_m[7:1];
  assign m_issue_half = m_pending ? m_pending_half : point_m[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_valid_line <= '0;
      k_bank_line  <= '0;
      k_half_line  <= '0;
      m_valid_line <= '0;
      m_bank_line  <= '0;
      m_half_line  <= '0;
    end else begin
      k_valid_line <= {k_valid_line[1:0], bin_read};
      k_bank_line  <= {k_bank_line[1:0], bank_k};
      k_half_line  <= {k_half_line[1:0], point_k[0]};
      m_valid_line <= {m_valid_line[1:0], m_issue};
      m_bank_line  <= {m_bank_line[1:0], ^m_issue_word};
      m_half_line  <= {m_half_line[1:0], m_issue_half};
    end
  end

  assign bin_k_valid = k_valid_line[2];
  assign bin_k = k_half_line[2] ? bank_read_data[k_bank_line[2]][63:32] : bank_read_data[k_bank_line[2]][31:0];
  assign bin_m_valid = m_valid_line[2];
  assign bin_m = m_half_line[2] ? bank_read_data[m_bank_line[2]][63:32] : bank_read_data[m_bank_line[2]][31:0];

  // Bank controls, straight from flops to the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
      bank_addr   <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
        if (load_write && (load_bank == bank[0])) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank]  <= 1'b1;
          bank_addr[bank]   <= point_word[5:0];
        end
        if (read_issue) begin
          bank_enable[bank] <= 1'b1;
          bank_addr[bank]   <= (read_swap == bank[0]) ? read_word0[5:0] : read_word1;
        end
        if (write_issue) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank]  <= 1'b1;
          bank_addr[bank]   <= (write_swap == bank[0]) ? write_word0[5:0] : write_word1;
        end
        if (bin_read && (bank_k == bank[0])) begin
          bank_enable[bank] <= 1'b1;
          bank_addr[bank]   <= point_k[6:1];
        end
        if (m_issue && (^m_issue_word == bank[0])) begin
          bank_enable[bank] <= 1'b1;
          bank_addr[bank]   <= m_issue_word[5:0];
        end
      end
    end
  end

endmodule
