// Word to lane bits for the transmit gearing, first bit of each lane in bit 3
module wcd_link_tx_gear #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [31:0]           word,
  output logic                  word_ready,
  output logic [LANES-1:0][3:0] lane_bits
);

  localparam int BITS      = 32 / LANES;
  localparam int BEATS     = BITS / 4;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;

  logic [BEAT_BITS-1:0] beat;
  logic [31:0]          held;

  // Beat b of a word, lanes side by side. Lane l sends word bits 32 - LANES * (t + 1) + l in turn.
  logic [LANES*4-1:0]       first_beat;
  logic [BEATS*LANES*4-1:0] held_beats;

  for (genvar b = 0; b < BEATS; b++) begin : beat_bits
    for (genvar l = 0; l < LANES; l++) begin : lane
      for (genvar k = 0; k < 4; k++) begin : bit_time
        if (b == 0) begin : first
          assign first_beat[4 * l + 3 - k] = word[32 - LANES * (k + 1) + l];
        end
        assign held_beats[(b * LANES + l) * 4 + 3 - k] = held[32 - LANES * (4 * b + k + 1) + l];
      end
    end
  end

  // the word is taken in beat 0, so the source may move on in that cycle
  assign word_ready = (beat == '0);

  always_ff @(posedge clk)
    if (rst) begin
      beat      <= '0;
      held      <= '0;
      lane_bits <= '0;
    end else begin
      beat <= (beat == BEAT_BITS'(BEATS - 1)) ? '0 : beat + 1'b1;
      if (beat == '0) begin
        held      <= word;
        lane_bits <= first_beat;
      end else begin
        lane_bits <= held_beats[int'(beat) * LANES * 4 +: LANES * 4];
      end
    end

endmodule
