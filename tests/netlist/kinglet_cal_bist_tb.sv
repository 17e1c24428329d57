// Top-level memory BIST check

`timescale 1ns/1ps

module kinglet_cal_bist_tb;

  `include "top_harness.svh"

  localparam int OPERATIONS = 2 * 10 * 512;
  localparam int TIMEOUT_CYCLES = OPERATIONS + 1000;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BIST = 16'h0009;

  logic [11:0] expected_fail_bits = '0;
  logic [31:0] bist_register;
  logic [31:0] expected_id;
  logic [31:0] id_register;
  bit timed_out;
  int cycles = 0;
  int failures = 0;

  initial begin
    if ($value$plusargs("expect_fail=%h", expected_fail_bits)) begin
      $display("bist: expecting fail bits %03h from a faulty macro model", expected_fail_bits);
    end
    if ($value$plusargs("expect_id=%h", expected_id)) begin
      $display("bist: expecting ID %08h", expected_id);
    end else begin
      $display("bist: FAIL, no +expect_id=<hex> given");
      failures++;
    end
    mbist_en = 1'b1;
    $display("bist: kinglet_cal, mode mbist, every flop and table word starts unknown");
    reset_both();

    // Run until done
    while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (cycles % 2000 == 0) $display("[%0t] bist: %0d cycles, mbist_done=%b", $time, cycles, mbist_done);
    end
    if (mbist_done !== 1'b1) begin
      $display("bist: FAIL, mbist_done is %b after %0d cycles", mbist_done, cycles);
      failures++;
    end else begin
      $display("[%0t] bist: mbist_done after %0d cycles (%0d operations), mbist_fail=%b", $time, cycles, OPERATIONS, mbist_fail);
    end
    if (mbist_fail !== (expected_fail_bits != 0)) begin
      $display("bist: FAIL, mbist_fail is %b, expected %b", mbist_fail, expected_fail_bits != 0);
      failures++;
    end

    // Read the fail bits through the register port
    register_access(1'b0, ADDR_BIST, '0, bist_register, timed_out);
    if (timed_out) begin
      $display("bist: FAIL, no acknowledge for the BIST register");
      failures++;
    end else begin
      $display("bist: BIST register %08h: fail bits %03h, done %b, fail %b", bist_register, bist_register[11:0], bist_register[16], bist_register[17]);
      if (bist_register !== {14'd0, expected_fail_bits != 0, 1'b1, 4'd0, expected_fail_bits}) begin
        $display("bist: FAIL, expected fail bits %03h, done 1, fail %b", expected_fail_bits, expected_fail_bits != 0);
        failures++;
      end
    end

    // Read the identification of the release
    register_access(1'b0, ADDR_ID, '0, id_register, timed_out);
    if (timed_out) begin
      $display("bist: FAIL, no acknowledge for the ID register");
      failures++;
    end else if (id_register !== expected_id) begin
      $display("bist: FAIL, ID register reads %08h, expected %08h", id_register, expected_id);
      failures++;
    end else begin
      $display("bist: ID register %08h", id_register);
    end

    // Hold the result for a while
    repeat (100) @(posedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== (expected_fail_bits != 0)) begin
      $display("bist: FAIL, result changed to done %b fail %b", mbist_done, mbist_fail);
      failures++;
    end

    $display("bist: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
