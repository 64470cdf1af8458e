// Bit and word alignment of the receive lanes on TS1.
// Every lane keeps a short bit history and looks for the window in which TS1
// shows its lane pattern. Lock needs 16 words in a row with a match on every
// lane and unchanged phases. A group of lanes that straddles a word boundary is
// pulled together by moving the early lanes one word back.
module wcd_link_rx_align #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES-1:0][3:0] lane_bits,
  output logic                  aligned,
  output logic                  word_valid,
  output logic [31:0]           word
);

  localparam int BITS       = 32 / LANES;
  localparam int BEATS      = BITS / 4;
  localparam int HISTORY    = 2 * BITS + 4;
  localparam int PHASE_BITS = $clog2(2 * BITS);
  localparam int BEAT_BITS  = (BEATS > 1) ? $clog2(BEATS) : 1;

  function automatic logic [BITS-1:0] lane_pattern();
    logic [BITS-1:0] pattern;
    for (int t = 0; t < BITS; t++) pattern[BITS-1-t] = wcd_pkg::WORD_TS1[32 - LANES * (t + 1)];
    return pattern;
  endfunction

  localparam logic [BITS-1:0] PATTERN = lane_pattern();

  // word strobe
  logic [BEAT_BITS-1:0] beat;
  logic                 strobe, strobe_q;

  always_ff @(posedge clk)
    if (rst || beat == BEAT_BITS'(BEATS - 1)) beat <= '0;
    else                                      beat <= beat + 1'b1;

  assign strobe = (beat == '0);

  always_ff @(posedge clk) strobe_q <= strobe;

  // per lane: bit history (oldest bit at the top), registered pattern search, word window
  logic [LANES-1:0]                 match_q;
  logic [LANES-1:0][PHASE_BITS-1:0] phase_q, phase_last, offset;
  logic [LANES-1:0][BITS-1:0]       window;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [HISTORY-1:0]    history;
    logic                  match;
    logic [PHASE_BITS-1:0] phase;

    always_ff @(posedge clk) history <= {history[HISTORY-5:0], lane_bits[l]};

    always_comb begin
      match = 1'b0;
      phase = '0;
      for (int o = BITS - 1; o >= 0; o--)
        if (history[o +: BITS] == PATTERN) begin
          match = 1'b1;
          phase = PHASE_BITS'(o);
        end
    end

    always_ff @(posedge clk) begin
      match_q[l] <= match;
      phase_q[l] <= phase;
    end

    assign window[l] = BITS'(history >> offset[l]);
  end

  // lock
  logic [3:0] run;
  logic       low_quarter, high_quarter;

  always_comb begin
    low_quarter  = 1'b0;
    high_quarter = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (phase_last[l] < PHASE_BITS'(BITS / 4))        low_quarter  = 1'b1;
      if (phase_last[l] >= PHASE_BITS'(BITS - BITS / 4)) high_quarter = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      run        <= '0;
      aligned    <= 1'b0;
      phase_last <= '0;
      offset     <= '0;
    end else if (!aligned && strobe_q) begin
      phase_last <= phase_q;
      if (&match_q && phase_q == phase_last) run <= run + 4'd1;
      else                                   run <= '0;
      if (run == 4'd15) begin
        aligned <= 1'b1;
        for (int l = 0; l < LANES; l++)
          offset[l] <= (low_quarter && high_quarter && phase_last[l] < PHASE_BITS'(BITS / 2))
                       ? phase_last[l] + PHASE_BITS'(BITS) : phase_last[l];
      end
    end

  // word assembly, lane l carrying word bits 32 - LANES * (t + 1) + l
  logic [31:0] assembled;

  for (genvar i = 0; i < 32; i++) begin : word_bit
    assign assembled[i] = window[i % LANES][BITS - 1 - (31 - i) / LANES];
  end

  always_ff @(posedge clk) begin
    word_valid <= aligned && strobe;
    word       <= assembled;
  end

endmodule
