// Modes and response codes shared by the bench and its bus models
`timescale 1ns / 1ps

package eaves_dhr_tb_pkg;

  // Pixel source pacing
  localparam int PACE_PHASE = 0;
  localparam int PACE_HOLD = 1;
  localparam int PACE_SENSOR = 2;
  localparam int PACE_SCRAMBLE = 3;

  // Height sink readiness
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SCRAMBLE = 2;
  localparam int READY_STALLED = 3;

  // Outcome of an AHB transfer
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_DROPPED = 2;
  localparam int RESP_TIMEOUT = 3;

endpackage
