// Core-side traffic for one endpoint: numbered responses out, numbered requests checked in
module tb_link_traffic #(
  parameter int  SEED          = 1,
  parameter int  OUT_DIRECTION = 0,
  parameter int  IN_DIRECTION  = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic            accept,
  input  int              budget,
  input  logic            host_req_valid,
  output logic            host_req_ready,
  input  logic [3:0][31:0] host_req_words,
  input  logic [2:0]      host_req_len,
  output logic            host_rsp_valid,
  input  logic            host_rsp_ready,
  output logic [2:0][31:0] host_rsp_words,
  output logic [1:0]      host_rsp_len,
  output int              sent,
  output int              received,
  output int              errors
);

  function automatic logic [31:0] payload_word(int direction, int index, int k);
    return 32'(direction) * 32'h8000_0000 ^ 32'(index) * 32'h9E37_79B9 ^ 32'(k + 1) * 32'h85EB_CA6B;
  endfunction

  // Every seventh frame is empty, the rest have one to three words
  function automatic logic [1:0] payload_length(int index);
    return (index % 7 == 3) ? 2'd0 : 2'(1 + (index * 5) % 3);
  endfunction

  int unsigned state;
  int          next_index;

  assign next_index = sent + int'(host_rsp_valid && host_rsp_ready);

  function automatic int unsigned next_random(int unsigned value);
    return value * 32'd1103515245 + 32'd12345;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      state          <= 32'(SEED);
      host_rsp_valid <= 1'b0;
      host_rsp_len   <= '0;
      host_rsp_words <= '0;
      host_req_ready <= 1'b0;
      sent           <= 0;
      received       <= 0;
      errors         <= 0;
    end else begin
      state <= next_random(state);

      // responses out, numbered from 0 and never more than budget in all
      if (host_rsp_valid && host_rsp_ready) begin
        host_rsp_valid <= 1'b0;
        sent           <= sent + 1;
      end
      if ((!host_rsp_valid || host_rsp_ready) && enable && next_index < budget && state[20:18] != 3'd0) begin
        host_rsp_valid <= 1'b1;
        host_rsp_len   <= payload_length(next_index);
        for (int k = 0; k < 3; k++)
          host_rsp_words[k] <= payload_word(OUT_DIRECTION, next_index, k);
      end

      // requests in, with a random ready, none while the decoder is held off
      host_req_ready <= accept && state[25:23] != 3'd0;
      if (host_req_valid && host_req_ready) begin
        received <= received + 1;
        if (host_req_len != 3'(payload_length(received))) begin
          errors <= errors + 1;
          $display("%t: direction %0d frame %0d length %0d, expected %0d", $realtime, IN_DIRECTION,
                   received, host_req_len, payload_length(received));
        end
        for (int k = 0; k < 4; k++) begin
          if (host_req_words[k] !== ((k < int'(payload_length(received))) ?
                                     payload_word(IN_DIRECTION, received, k) : 32'h0)) begin
            errors <= errors + 1;
            $display("%t: direction %0d frame %0d word %0d is %h", $realtime, IN_DIRECTION,
                     received, k, host_req_words[k]);
          end
        end
      end
    end

endmodule
