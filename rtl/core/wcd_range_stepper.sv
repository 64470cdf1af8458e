// Range stepper: one range of up to 16 segments, split into single-segment lookups
module wcd_range_stepper (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start_valid,
  output logic                  start_ready,
  input  logic [7:0]            start_tag,
  input  logic [7:0]            start_vol,
  input  logic [27:0]           start_seg,
  input  logic [3:0]            start_count_m1,

  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [3:0]            lookup_index,
  output logic [7:0]            lookup_vol,
  output logic [27:0]           lookup_seg,

  input  logic                  result_valid,
  input  logic [3:0]            result_index,
  input  wcd_pkg::status_e      result_status,
  input  logic [31:0]           result_mask,

  output logic                  response_valid,
  input  logic                  response_ready,
  output wcd_pkg::response_t    response
);

  import wcd_pkg::*;

  typedef enum logic [1:0] {
    R_IDLE,
    R_ISSUE,
    R_COLLECT,
    R_RESPOND
  } range_state_e;

  range_state_e state;
  logic [7:0]   tag;
  logic [4:0]   in_span;     // segments below 2^28, each one looked up
  logic [4:0]   count;
  logic [4:0]   issued, received;
  logic [15:0]  map;
  logic [31:0]  mask;
  logic [4:0]   first_bad;
  status_e      first_bad_status;
  logic         out_of_span;

  assign start_ready = state == R_IDLE;
  assign lookup_valid = state == R_ISSUE;
  assign lookup_index = issued[3:0];
  assign response_valid = state == R_RESPOND;

  always_comb begin
    response = '0;
    response.op = OP_RANGE;
    response.tag = tag;
    if (out_of_span || in_span != count) begin
      response.status = ST_RANGE;
    end else begin
      response.map = map;
      response.data = {32'd0, mask};
      response.status = first_bad != 5'd16 ? first_bad_status : ST_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= R_IDLE;
    end else begin
      case (state)
        R_IDLE:
          if (start_valid) begin
            logic past_end;
            past_end = 29'(start_seg) + 29'(start_count_m1) >= 29'h1000_0000;
            state      <= R_ISSUE;
            tag        <= start_tag;
            lookup_vol <= start_vol;
            lookup_seg <= start_seg;
            count      <= 5'(start_count_m1) + 5'd1;
            in_span    <= past_end ? 5'(29'h1000_0000 - {1'b0, start_seg}) : 5'(start_count_m1) + 5'd1;
            issued     <= '0;
            received   <= '0;
            map        <= '0;
            mask       <= '0;
            first_bad  <= 5'd16;
            out_of_span <= 1'b0;
          end
        R_ISSUE:
          if (lookup_ready) begin
            issued     <= issued + 1'b1;
            lookup_seg <= lookup_seg + 1'b1;
            if (issued + 1'b1 == in_span) state <= R_COLLECT;
          end
        R_COLLECT:
          if (received == in_span) state <= R_RESPOND;
        default:
          if (response_ready) state <= R_IDLE;
      endcase

      // A segment past the span outranks a fault at a lower index.
      if (result_valid) begin
        received <= received + 1'b1;
        if (result_status == ST_RANGE) begin
          out_of_span <= 1'b1;
        end else if (result_status == ST_OK) begin
          map[result_index] <= 1'b1;
          mask <= mask | result_mask;
        end else if (result_status != ST_INVALID && 5'(result_index) < first_bad) begin
          first_bad <= 5'(result_index);
          first_bad_status <= result_status;
        end
      end
    end
  end

endmodule
