module d2d_channel
  import d2d_tb_pkg::*;
(
  input  logic [3:0]   rx_clk,
  input  line_t        line_in [4],
  input  int           slot_in [4],
  input  logic [3:0]   marker_in,
  output logic [511:0] lane_data [4],
  output logic [63:0]  lane_dbi [4],
  output logic [15:0]  lane_par [4]
);

  timeunit 1ns;
  timeprecision 1ps;


  // lane delays in UI, lane n of slice k
  int delay_ui [4][LINE_LANES];
  int drift_request [4][LINE_LANES];
  int drift_to [4][LINE_LANES];
  longint drift_start [4][LINE_LANES];
  int launch_ps [4];
  logic [15:0] marker_flip [4][LINE_LANES];
  logic [15:0] marker_word [4][LINE_LANES];
  bit marker_replace [4];

  logic [79:0] history [4][LINE_LANES];
  longint words [4];
  int slot_ring [4][8];
  realtime arrival [4][4096];
  int drifts_done = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      launch_ps[k] = 200;
      marker_replace[k] = 1'b0;
      words[k] = 0;
      for (int i = 0; i < 8; i++) slot_ring[k][i] = -1;
      for (int i = 0; i < 4096; i++) arrival[k][i] = 0.0;
      for (int n = 0; n < LINE_LANES; n++) begin
        delay_ui[k][n] = 0;
        drift_request[k][n] = 0;
        drift_to[k][n] = 0;
        drift_start[k][n] = -1;
        marker_flip[k][n] = '0;
        marker_word[k][n] = '0;
        history[k][n] = '0;
      end
    end
  end

  function automatic int latest_delay(input int k);
    int latest;
    latest = 0;
    for (int n = 0; n < LINE_LANES; n++) begin
      if (delay_ui[k][n] > latest) latest = delay_ui[k][n];
      if (drift_start[k][n] >= 0 && drift_to[k][n] > latest) latest = drift_to[k][n];
    end
    return latest;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always @(negedge rx_clk[k]) begin
      line_t line;
      longint n;
      longint first_ui;
      int shift;
      int latest;
      int finished;
      n = words[k];
      first_ui = 16 * n;

      for (int lane = 0; lane < LINE_LANES; lane++) begin
        history[k][lane] = {line_in[k][16*lane +: 16], history[k][lane][79:16]};
        if (marker_in[k]) history[k][lane][79:64] ^= marker_flip[k][lane];
        if (marker_in[k] && marker_replace[k]) history[k][lane][79:64] = marker_word[k][lane];

        // a drift moves the lane by one UI so that the change falls just ahead of a marker
        if (marker_in[k] && drift_request[k][lane] != 0 && drift_start[k][lane] < 0) begin
          drift_to[k][lane] = delay_ui[k][lane] + drift_request[k][lane];
          drift_start[k][lane] = first_ui + delay_ui[k][lane] + (drift_request[k][lane] < 0 ? -1 : 0);
          drift_request[k][lane] = 0;
        end

        if (drift_start[k][lane] >= 0 && drift_start[k][lane] <= first_ui + 15) begin
          for (int u = 0; u < 16; u++) begin
            shift = (first_ui + u >= drift_start[k][lane]) ? drift_to[k][lane] : delay_ui[k][lane];
            line[16*lane + u] = history[k][lane][64 + u - shift];
          end
          delay_ui[k][lane] = drift_to[k][lane];
          drift_start[k][lane] = -1;
          drifts_done++;
        end else begin
          shift = delay_ui[k][lane];
          line[16*lane +: 16] = history[k][lane][64 - shift +: 16];
        end
      end

      if (marker_in[k]) marker_replace[k] = 1'b0;

      slot_ring[k][n % 8] = slot_in[k];
      latest = (15 + latest_delay(k)) / 16;
      finished = (n >= latest) ? slot_ring[k][(n - latest) % 8] : -1;
      words[k] = n + 1;

      #(launch_ps[k] / 1000.0);
      lane_data[k] <= line[511:0];
      lane_dbi[k] <= line[575:512];
      lane_par[k] <= line[591:576];
      if (finished >= 0) arrival[k][finished % 4096] = $realtime;
    end
  end

endmodule
