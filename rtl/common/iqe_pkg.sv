// Sorgue-IQE shared constants
package iqe_pkg;

  // Real multipliers in each channel's datapath, 2 or 4
  localparam int MULTIPLIERS = 4;

  localparam int CHANNELS = 4;
  localparam int FFT_LOG2 = 8;
  localparam int TAPS = 12;
  localparam int CHANNEL_CHAINS = 16;
  localparam int TOP_CHAINS = 8;

endpackage
