// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  import ring_stop_pkg::*;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime REGISTER_PERIOD = 10.0;
  localparam int ACT_CYCLES = 3;
  localparam int HOLD_CYCLES = 10;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  logic ring_in_valid_0;
  logic [FLIT_BITS-1:0] ring_in_flit_0;
  logic ring_in_valid_1;
  logic [FLIT_BITS-1:0] ring_in_flit_1;
  logic ring_in_valid_2;
  logic [FLIT_BITS-1:0] ring_in_flit_2;
  logic ring_in_valid_3;
  logic [FLIT_BITS-1:0] ring_in_flit_3;
  wire ring_out_valid_0;
  wire [FLIT_BITS-1:0] ring_out_flit_0;
  wire ring_out_valid_1;
  wire [FLIT_BITS-1:0] ring_out_flit_1;
  wire ring_out_valid_2;
  wire [FLIT_BITS-1:0] ring_out_flit_2;
  wire ring_out_valid_3;
  wire [FLIT_BITS-1:0] ring_out_flit_3;

  logic throttle_in_valid;
  logic [STOP_BITS-1:0] throttle_in_stop;
  logic [HOP_BITS-1:0] throttle_in_hops;
  wire throttle_out_valid;
  wire [STOP_BITS-1:0] throttle_out_stop;
  wire [HOP_BITS-1:0] throttle_out_hops;

  logic [INJECT_CLASSES-1:0] tile_inject_valid;
  wire [INJECT_CLASSES-1:0] tile_inject_ready;
  logic [FLIT_BITS*INJECT_CLASSES-1:0] tile_inject_flit;
  wire tile_eject_valid;
  logic tile_eject_ready;
  wire [FLIT_BITS-1:0] tile_eject_flit;

  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  ring_stop dut (.*);

  // clocks, reg_clk out of phase with clk
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #3.3;
    forever #(REGISTER_PERIOD / 2) reg_clk = !reg_clk;
  end

  // Flits carry X by default. +data=random gives known random flits.
  bit random_data;

  function automatic logic [FLIT_BITS-1:0] flit_value();
    logic [FLIT_BITS-1:0] value;
    if (!random_data) begin
      return 'x;
    end
    for (int word = 0; word < FLIT_BITS; word += 32) begin
      value[word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Traffic on every core cycle: random valids and readies, throttle
  // tokens of other stops, flits as chosen above
  always @(negedge clk) begin
    ring_in_valid_0 <= $urandom_range(1);
    ring_in_valid_1 <= $urandom_range(1);
    ring_in_valid_2 <= $urandom_range(1);
    ring_in_valid_3 <= $urandom_range(1);
    ring_in_flit_0 <= flit_value();
    ring_in_flit_1 <= flit_value();
    ring_in_flit_2 <= flit_value();
    ring_in_flit_3 <= flit_value();
    throttle_in_valid <= $urandom_range(3) == 0;
    throttle_in_stop <= $urandom;
    throttle_in_hops <= $urandom;
    tile_inject_valid <= $urandom;
    tile_inject_flit <= {INJECT_CLASSES{flit_value()}};
    tile_eject_ready <= $urandom_range(1);
  end

  // register port idle, scan off
  initial begin
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // Check state: a domain is checked once its reset has acted
  bit core_checked;
  bit register_checked;
  bit core_quiet;
  int core_samples;
  int register_samples;
  int failures;
  int phase_failures;
  int reports;

  `define UNKNOWN(signal) \
    if ($isunknown(signal)) begin \
      unknown = {unknown, " ", `"signal`"}; \
    end

  `define NOT_LOW(signal) \
    if (signal !== '0) begin \
      active = {active, " ", `"signal`"}; \
    end

  // scan_out is left out, because once the chains are stitched it shows the
  // last flop of its chain, which no reset clears
  function automatic string unknown_core();
    string unknown = "";
    `UNKNOWN(ring_out_valid_0)
    `UNKNOWN(ring_out_valid_1)
    `UNKNOWN(ring_out_valid_2)
    `UNKNOWN(ring_out_valid_3)
    `UNKNOWN(throttle_out_valid)
    `UNKNOWN(tile_inject_ready)
    `UNKNOWN(tile_eject_valid)
    `UNKNOWN(dut.u_lane0.arrival_valid)
    `UNKNOWN(dut.u_lane1.arrival_valid)
    `UNKNOWN(dut.u_lane2.arrival_valid)
    `UNKNOWN(dut.u_lane3.arrival_valid)
    `UNKNOWN(dut.u_lane0.ring_out_valid)
    `UNKNOWN(dut.u_lane1.ring_out_valid)
    `UNKNOWN(dut.u_lane2.ring_out_valid)
    `UNKNOWN(dut.u_lane3.ring_out_valid)
    `UNKNOWN(dut.u_lane0.ctl_out_own)
    `UNKNOWN(dut.u_lane1.ctl_out_own)
    `UNKNOWN(dut.u_lane2.ctl_out_own)
    `UNKNOWN(dut.u_lane3.ctl_out_own)
    `UNKNOWN(dut.u_lane0.ctl_out_north)
    `UNKNOWN(dut.u_lane1.ctl_out_north)
    `UNKNOWN(dut.u_lane2.ctl_out_north)
    `UNKNOWN(dut.u_lane3.ctl_out_north)
    `UNKNOWN(dut.u_lane0.ctl_out_south)
    `UNKNOWN(dut.u_lane1.ctl_out_south)
    `UNKNOWN(dut.u_lane2.ctl_out_south)
    `UNKNOWN(dut.u_lane3.ctl_out_south)
    `UNKNOWN(dut.u_lane0.ctl_out_buffer)
    `UNKNOWN(dut.u_lane1.ctl_out_buffer)
    `UNKNOWN(dut.u_lane2.ctl_out_buffer)
    `UNKNOWN(dut.u_lane3.ctl_out_buffer)
    `UNKNOWN(dut.u_lane0.ctl_out_inject)
    `UNKNOWN(dut.u_lane1.ctl_out_inject)
    `UNKNOWN(dut.u_lane2.ctl_out_inject)
    `UNKNOWN(dut.u_lane3.ctl_out_inject)
    `UNKNOWN(dut.u_lane0.ctl_buffer_write_head)
    `UNKNOWN(dut.u_lane1.ctl_buffer_write_head)
    `UNKNOWN(dut.u_lane2.ctl_buffer_write_head)
    `UNKNOWN(dut.u_lane3.ctl_buffer_write_head)
    `UNKNOWN(dut.u_lane0.ctl_buffer_write_memory)
    `UNKNOWN(dut.u_lane1.ctl_buffer_write_memory)
    `UNKNOWN(dut.u_lane2.ctl_buffer_write_memory)
    `UNKNOWN(dut.u_lane3.ctl_buffer_write_memory)
    `UNKNOWN(dut.u_lane0.ctl_buffer_read)
    `UNKNOWN(dut.u_lane1.ctl_buffer_read)
    `UNKNOWN(dut.u_lane2.ctl_buffer_read)
    `UNKNOWN(dut.u_lane3.ctl_buffer_read)
    `UNKNOWN(dut.u_queues.tile_inject_ready)
    `UNKNOWN(dut.u_queues.tile_eject_valid)
    `UNKNOWN(dut.u_queues.inject_head_valid)
    `UNKNOWN(dut.u_queues.inject_popped)
    `UNKNOWN(dut.u_queues.eject_freed)
    `UNKNOWN(dut.u_queues.ctl_inject_pop)
    `UNKNOWN(dut.u_queues.eject_write)
    return unknown;
  endfunction

  // outputs that must stay low while the core is in reset
  function automatic string active_in_reset();
    string active = "";
    `NOT_LOW(ring_out_valid_0)
    `NOT_LOW(ring_out_valid_1)
    `NOT_LOW(ring_out_valid_2)
    `NOT_LOW(ring_out_valid_3)
    `NOT_LOW(throttle_out_valid)
    `NOT_LOW(tile_inject_ready)
    `NOT_LOW(tile_eject_valid)
    return active;
  endfunction

  task automatic fail(string domain, string what);
    failures++;
    phase_failures++;
    if (reports < REPORT_LIMIT) begin
      $display("reset_tb: %t: %s: %s", $realtime, domain, what);
      reports++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      automatic string unknown = unknown_core();
      core_samples++;
      if (unknown != "") begin
        fail("clk", {"unknown", unknown});
      end
      if (core_quiet) begin
        automatic string active = active_in_reset();
        if (active != "") begin
          fail("clk", {"active in reset", active});
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack)) begin
        fail("reg_clk", "unknown reg_ack");
      end
    end
  end

  task automatic end_phase();
    $display("reset_tb: %t: %0d failures since the last reset", $realtime, phase_failures);
    phase_failures = 0;
    reports = 0;
  endtask

  // Assert a reset, and start or keep checking its domain once it has acted
  task automatic core_reset(input int extra_register_cycles = 0);
    $display("reset_tb: %t: rst_n asserted", $realtime);
    rst_n = 1'b0;
    repeat (ACT_CYCLES) @(posedge clk);
    core_checked = 1'b1;
    core_quiet = 1'b1;
    repeat (HOLD_CYCLES - ACT_CYCLES) @(posedge clk);
    repeat (extra_register_cycles) @(posedge reg_clk);
    @(negedge clk);
    core_quiet = 1'b0;
    rst_n = 1'b1;
    $display("reset_tb: %t: rst_n released", $realtime);
  endtask

  task automatic register_reset();
    $display("reset_tb: %t: reg_rst_n asserted", $realtime);
    reg_rst_n = 1'b0;
    repeat (ACT_CYCLES) @(posedge reg_clk);
    register_checked = 1'b1;
    repeat (HOLD_CYCLES - ACT_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset_tb: %t: reg_rst_n released", $realtime);
  endtask

  task automatic traffic();
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    end_phase();
  endtask

  // Each case starts from an unknown state. sequence resets both domains
  // and then each alone in traffic. register resets the reg_clk domain
  // alone, so the clk outputs stay unchecked.
  string case_name;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    random_data = $test$plusargs("data=random");
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "sequence";
    end
    $display("reset_tb: case %s, %s flits", case_name, random_data ? "random" : "unknown");
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #0.1;

    case (case_name)
      "sequence": begin
        // Power up with the core held in reset until the register side has
        // been reset for eight of its cycles, as the interface requires.
        fork
          core_reset(HOLD_CYCLES);
          register_reset();
        join
        traffic();
        core_reset();
        traffic();
        register_reset();
        traffic();
        fork
          core_reset();
          register_reset();
        join
        traffic();
      end
      "register": begin
        // The core is never reset here, so its own assertions would only
        // report its unknown state.
        $assertoff(0, dut);
        rst_n = 1'b1;
        register_reset();
        traffic();
      end
      default: begin
        $fatal(1, "reset_tb: unknown case %s", case_name);
      end
    endcase

    $display("reset_tb: %0d clk samples, %0d reg_clk samples, %0d failures",
             core_samples, register_samples, failures);
    if (core_samples + register_samples == 0) begin
      $error("reset_tb: nothing was checked");
    end else if (failures != 0) begin
      $error("reset_tb: case %s failed", case_name);
    end else begin
      $display("reset_tb: case %s passed", case_name);
    end
    $finish;
  end

endmodule
