// One-turn feedback common types

package otfb_pkg;

  // sizes
  localparam int CHANNELS     = 8;
  localparam int ADC_WIDTH    = 14;
  localparam int DATA_WIDTH   = 18;
  localparam int PHASE_WIDTH  = 32;
  localparam int DAC_WIDTH    = 14;
  localparam int GRID_SAMPLES = 64;
  localparam int HISTORY_BITS = 9;

  typedef logic signed [ADC_WIDTH-1:0]  adc_sample_t;
  typedef logic signed [DATA_WIDTH-1:0] sample_t;
  typedef logic        [PHASE_WIDTH-1:0] phase_t;
  typedef logic        [HISTORY_BITS-1:0] history_index_t;

  // complex stream word
  typedef struct packed {
    logic    valid;
    sample_t i;
    sample_t q;
  } iq_t;

  // timing bundle from the timing engine, registered and fanned out
  typedef struct packed {
    logic [1:0]     phase;       // clock number mod 4
    logic           running;     // increment and grid period are valid
    logic           locked;      // grid index labelled by the tag
    logic           grid_fire;   // a grid sample falls in this clock
    logic [15:0]    grid_frac;   // its position after this clock edge, Q0.16 clocks
    history_index_t grid_index;  // its number mod 512
    logic           restart;     // with grid_fire, the sample is in the turn after a switch
    logic           out_strobe;  // return resampler output instant
    history_index_t out_base;    // integer part of the history position
    logic [17:0]    out_mu;      // fraction of the history position, Q0.18
    logic           out_zero;    // with out_strobe, the output is zero across a switch
    logic           bank;        // loop phase bank in force
    phase_t         increment;   // oscillator step in launch clocks, carrier advance between
  } timing_t;

  // timing engine settings
  typedef struct packed {
    logic [15:0] external_delay;  // Q8.8 dsp clocks
    logic [15:0] tag_offset;      // dsp clocks from the tag to grid sample 0
  } timing_config_t;

  // harmonic register writes, one-clock strobes on the executing clock
  typedef struct packed {
    logic       hold;            // a harmonic write is decoded or executed, take no word
    logic       write_harmonic;  // HARMONIC accepted
    logic       write_next;      // HARMONIC_NEXT accepted, arms the switch
    logic       cancel;          // cancel accepted
    logic [6:0] value;           // written harmonic number
  } harmonic_request_t;

  // harmonic state of the timing engine
  typedef struct packed {
    logic [6:0]  harmonic;       // h in force
    logic [6:0]  harmonic_next;  // armed h
    logic        armed;
    logic        committed;      // flag seen with the switch armed
    logic        done;           // a switch completed since the last arm
    logic        fault;          // flag seen with nothing armed
    logic        bank;           // loop phase bank in force
    logic        settled;        // a fire labelled 0 has followed the last relabel
    logic [15:0] turn_count;     // grid samples labelled 0 mod 64 since reset
    logic [15:0] switch_turn;    // turn count of the last switch
  } harmonic_status_t;

  // switch state for the snapshot record, latched at the switch or live
  typedef struct packed {
    logic [6:0]         harmonic_before;
    logic [6:0]         harmonic_after;
    logic [29:0]        frequency;   // last accepted f_rev, 2^-12 Hz
    logic signed [31:0] lock_error;  // e of the last judged tag, 2^-24 clocks
    logic               lock_good;   // that tag was good
    logic signed [23:0] trim;        // trim in force, 2^-32 clocks
  } switch_record_t;

  // snapshot commands, one-clock strobes on the executing clock
  typedef struct packed {
    logic       arm;      // stop after the next switch
    logic       trigger;  // stop after the next turn start
    logic       resume;   // leave FROZEN and write again
    logic [4:0] turns;    // turns stored from the event turn on, 0 to 16
  } snapshot_request_t;

  typedef enum logic [2:0] {
    SNAPSHOT_RUNNING   = 3'd0,
    SNAPSHOT_ARMED     = 3'd1,
    SNAPSHOT_STOPPING  = 3'd2,
    SNAPSHOT_FROZEN    = 3'd3,
    SNAPSHOT_RELEASING = 3'd4
  } snapshot_state_t;

  // snapshot record, constant while the read window is open
  typedef struct packed {
    logic [9:0]     pointer;      // address of the oldest word
    history_index_t first_index;  // grid index of the oldest word
    logic [10:0]    labelled;     // newest words with continuous locked labels
    logic [15:0]    first_turn;   // turn count of the oldest word's turn
    logic [15:0]    event_turn;   // turn count of the event turn
    logic [4:0]     turns;        // turns stored from the event turn on
    logic [1:0]     trigger;      // 1 switch, 2 host trigger
    switch_record_t state;        // switch state at the event
  } snapshot_record_t;

  // per channel settings
  typedef struct packed {
    logic signed [17:0] direct_gain;    // Q2.16
    logic signed [17:0] comb_feedback;  // Q1.17
    logic signed [17:0] comb_gain;      // Q2.16
    phase_t [1:0]       loop_phase;     // per bank, added to the remodulating phase
  } channel_config_t;

  // timing engine status
  typedef struct packed {
    logic [15:0] dropped_words;   // link words lost before the crossing FIFO
    logic [15:0] words_accepted;
    logic [15:0] crc_errors;
    logic [15:0] sequence_errors;
    logic [15:0] sequence_gaps;
    logic [15:0] range_errors;
    logic [31:0] frequency;       // last accepted f_rev word, 2^-12 Hz
    logic        tag_fault;       // not locked, missed or outside the window
  } timing_status_t;

  // loop response settings from the register file
  typedef struct packed {
    logic signed [31:0] frequency;          // F, 2^-32 of 40 MHz
    logic [14:0]        amplitude;          // a, 0 to 16,384
    logic               tone_on;
    logic [2:0]         excited_channel;
    logic [2:0]         detection_channel;
    logic [4:0]         window;             // k, N = 2^k detection samples
    logic [23:0]        settle;             // detection samples before the window
  } response_config_t;

  // loop response commands, one-clock strobes on the executing clock
  typedef struct packed {
    logic start;
    // verilator lint_off SYMRSVDWORD
    logic abort;
    // verilator lint_on SYMRSVDWORD
  } response_request_t;

  typedef enum logic [1:0] {
    RESPONSE_IDLE         = 2'd0,
    RESPONSE_SETTLING     = 2'd1,
    RESPONSE_ACCUMULATING = 2'd2,
    RESPONSE_DONE         = 2'd3
  } response_state_t;

  // loop response result
  typedef struct packed {
    response_state_t    state;
    logic               tripped;           // drives tripped since the start
    logic               harmonic_changed;  // h in force changed since the start
    logic signed [63:0] detect_i;
    logic signed [63:0] detect_q;
    logic signed [63:0] drive_i;
    logic signed [63:0] drive_q;
    logic [23:0]        detect_count;
    logic [23:0]        drive_count;
    logic [23:0]        saturated;         // saturated launches of the excited channel
    logic [6:0]         harmonic_start;
    logic [6:0]         harmonic_end;
    logic [31:0]        frequency_start;
    logic [31:0]        frequency_end;
  } response_result_t;

  // excitation tone of one channel
  typedef struct packed {
    logic    enable;
    sample_t i;
    sample_t q;
  } tone_t;

endpackage
