// Shared sizes and field layouts of the demodulator.
package ais_pkg;

  // SAMPLE BUFFER
  localparam int BUFFER_SAMPLES = 1536;
  localparam int INDEX_BITS = 11;
  localparam int MACROS_PER_CHANNEL = 3;
  localparam int MACRO_WORDS = 512;

  // CORRELATOR
  localparam int WINDOW = 128;
  localparam int TAPS_PER_CYCLE = 8;
  localparam int STEP_CYCLES = WINDOW / TAPS_PER_CYCLE;
  localparam int SEGMENTS = 4;
  localparam int METRIC_BITS = 18;
  localparam int SEGMENT_BITS = 15;

  // BURSTS
  localparam int BURST_READ_PRE = 8;
  localparam int BURST_READ_SAMPLES = 1032;
  localparam int WHOLE_DISTANCE = 1000;
  localparam int GUARD_DISTANCE = 1436;
  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_PAYLOAD_BYTES = 21;
  localparam int RESIDUAL_DISTANCE = 4;
  localparam int REVISIT_OFFSETS = 4;

  // MESSAGE BUFFER
  localparam int MESSAGE_SLOTS = 32;
  localparam int SLOT_WORDS = 8;
  localparam logic [1:0] KIND_MESSAGE = 2'b01;
  localparam logic [1:0] KIND_ABORT = 2'b10;
  localparam logic [31:0] ABORT_WORD = 32'h8000_0000;
  localparam int ABORT_WORDS = SLOT_WORDS + 1;      // longer than any message

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4149_5301;

endpackage
