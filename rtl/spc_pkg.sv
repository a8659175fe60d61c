// Shared sizes and constants of the correlator.
package spc_pkg;

  // SIZING
  parameter int PIPES = 2;              // kernel-pair pipes per slice, 1 or 2
  parameter int PASSES_PER_SET = 8 / PIPES;   // kernel pairs over pairs a pass

  // FRAMES AND KERNELS
  parameter int BEAMS = 16;
  parameter int BINS = 128;
  parameter int BEATS = 32;             // beats per frame, four bins each
  parameter int KERNELS = 16;
  parameter int COLUMNS = 64;
  parameter int TAPS = 16;              // flank coefficients per column
  parameter logic [63:0] FLANK_RESET = 64'h00FEDE47_74EDEF00;  // FLANK_HI, FLANK_LO at reset

  // LATENCIES
  parameter int NOISE_RMW = 3;          // noise bank read to write-back, odd
  parameter int ACC_RMW = 3;            // accumulator read to write-back, odd
  parameter int STATE_RMW = 3;          // detector state read to write-back, odd

  // RETURN PATH
  parameter int RET_DEPTH = 8;
  parameter int EVENT_DEPTH = 16;

endpackage
