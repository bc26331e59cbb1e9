// ============================================================================
// txp_pwr_mgr.sv  Chip power manager model for VDD_SW
// ============================================================================

`timescale 1ns/1ps

module txp_pwr_mgr
  import txp_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_off_req,
  output logic pwr_off_ack
);

  typedef enum int {IDLE, ACKED, SETTLE, FALLING, OFF, RISING} state_t;

  // ==========================================================================
  // Settings, written by the bench
  // ==========================================================================

  int     response    = 20;     // cycles from the request to the acknowledge, 1 to 200
  int     fall_time   = 40;     // cycles of rail ramp-down
  int     rise_time   = 40;     // cycles of rail ramp-up, and of settling after a late acknowledge
  bit     late_ack    = 0;      // acknowledge a request that fell before its acknowledge
  real    skew_ns     = 0.37;   // acknowledge changes this long after the clock edge
  bit     hold_off    = 0;      // rail kept off with the acknowledge at 1, whatever the request

  // ==========================================================================
  // State seen by the bench
  // ==========================================================================

  state_t state;
  rail_t  rail;
  bit     rail_on;
  bit     ack_q;
  longint ack_rise_cycle;
  longint ack_fall_cycle;
  longint req_rise_cycle;
  longint req_fall_cycle;

  int     count;
  bit     pending;
  bit     req_q;
  bit     ack_seen;
  bit     reset_seen;
  bit     started;

  initial begin
    state          = IDLE;
    rail           = RAIL_ON;
    rail_on        = 1;
    ack_q          = 0;
    req_q          = 0;
    pending        = 0;
    count          = 0;
    pwr_off_ack    = 0;
    ack_rise_cycle = -1000;
    ack_fall_cycle = -1000;
    req_rise_cycle = -1000;
    req_fall_cycle = -1000;
    reset_seen     = 0;
    started        = 0;
    ack_seen       = 0;
  end

  // The rail off and the acknowledge at 1 from before the block's reset, as
  // after a chip reset that found VDD_SW switched off. The rail stays off
  // until the bench clears hold_off.
  task automatic start_off();
    state          = OFF;
    rail           = RAIL_OFF;
    rail_on        = 0;
    ack_q          = 1;
    pwr_off_ack    = 1;
    ack_rise_cycle = txp_cycle;
    hold_off       = 1;
  endtask

  always @(posedge clk) begin

    // Request changes only while the acknowledge equals it, except at a reset
    if (started && $isunknown(pwr_off_req)) fail("pwr_off_req unknown");
    if (pwr_off_req != req_q) begin
      if (pwr_off_req) req_rise_cycle = txp_cycle;
      else             req_fall_cycle = txp_cycle;
      if (started && !(reset_seen && !pwr_off_req) && ack_seen != req_q) begin
        fail($sformatf("pwr_off_req changed to %0d while pwr_off_ack was %0d", pwr_off_req, ack_seen));
      end
    end
    if (reset_seen) started = 1;
    reset_seen = !rst_n;
    ack_seen   = pwr_off_ack;
    req_q      = pwr_off_req;

    // Handshake and rail
    case (state)
      IDLE: begin
        if (pwr_off_req) begin
          pending = 1;
        end else if (!late_ack) begin
          pending = 0;
          count   = 0;
        end
        if (pending) begin
          count++;
          if (count >= response) begin
            ack_q          = 1;
            pending        = 0;
            count          = 0;
            ack_rise_cycle = txp_cycle;
            state          = ACKED;
          end
        end
      end
      ACKED: begin
        count = 0;
        state = pwr_off_req ? FALLING : SETTLE;
      end
      SETTLE: begin
        count++;
        if (count >= rise_time) begin
          ack_q          = 0;
          count          = 0;
          ack_fall_cycle = txp_cycle;
          state          = IDLE;
        end
      end
      FALLING: begin
        count++;
        if (!pwr_off_req) begin
          count = 0;
          state = RISING;
        end else if (count >= fall_time) begin
          count = 0;
          state = OFF;
        end
      end
      OFF: begin
        if (!pwr_off_req && !hold_off) begin
          count = 0;
          state = RISING;
        end
      end
      RISING: begin
        count++;
        if (count >= rise_time) begin
          ack_q          = 0;
          count          = 0;
          ack_fall_cycle = txp_cycle;
          state          = IDLE;
        end
      end
    endcase

    case (state)
      FALLING: rail = RAIL_FALLING;
      OFF:     rail = RAIL_OFF;
      RISING:  rail = RAIL_RISING;
      default: rail = RAIL_ON;
    endcase
    rail_on = (rail == RAIL_ON);

    pwr_off_ack <= #(skew_ns) ack_q;
  end

endmodule
