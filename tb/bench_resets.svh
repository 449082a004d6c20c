  // the minimum length of either reset, three hclk cycles
  function automatic real reset_min_ns();
    return 3.0 * hclk_period_ns;
  endfunction

  function automatic bit near_edge(real at, real phase, real half_period);
    real offset;
    offset = at - phase;
    offset = offset - half_period * $floor(offset / half_period);
    return offset < 0.2 || offset > half_period - 0.2;
  endfunction

  // an asynchronous assertion is moved off every clock edge, where its order
  // against the edge would be left to the simulator
  task automatic avoid_edges();
    while (near_edge($realtime + DRIVE_NS, 0.0, chip_period_ns / 2.0)
           || near_edge($realtime + DRIVE_NS, hclk_phase_ns, hclk_period_ns / 2.0))
      #0.25;
  endtask

  // returns when the design sees the reset, with the chips due dropped
  task automatic chip_reset_assert();
    avoid_edges();
    chip_rst_n_drive <= 1'b0;
    chip_release_request = 1'b0;
    #(DRIVE_NS);
    chip_hold = 1'b1;
    stream.delete();
    pending.delete();
    fork
      begin
        @(chip_tick);
        outputs_armed = 1'b1;
      end
    join_none
  endtask

  // released with the chip edge that drives the first queued line
  task automatic chip_reset_release();
    chip_release_request = 1'b1;
    while (chip_release_request)
      @(chip_tick);
  endtask

  task automatic bus_reset_assert();
    avoid_edges();
    hrst_n_drive <= 1'b0;
    #(DRIVE_NS);
    fork
      begin
        @(posedge hclk);
        bus_armed = 1'b1;
      end
    join_none
  endtask

  // released with the hclk edge that drives the first transfer, when bus_ops holds one
  task automatic bus_reset_release(bit with_transfer);
    @(posedge hclk);
    hrst_n_drive <= 1'b1;
    if (with_transfer)
      bus_run(1'b1);
    else
      drive_idle();
  endtask

  task automatic reset_both(int hold_cycles);
    chip_reset_assert();
    bus_reset_assert();
    bus_cycles(hold_cycles);
    fork
      chip_reset_release();
      bus_reset_release(1'b0);
    join
    wait_configured(500, "after reset");
  endtask

  // one reset or both, held for the minimum length and released with their own clocks
  localparam int CHIP_RESET = 0;
  localparam int BUS_RESET = 1;
  localparam int BOTH_RESETS = 2;

  task automatic min_reset(int kind, real chip_offset_ns, real bus_offset_ns, output bit first_ok,
                           output logic [31:0] first_data);
    first_ok = 1'b1;
    first_data = '0;
    fork
      if (kind != BUS_RESET) begin
        wait_ns(chip_offset_ns);
        chip_reset_assert();
        wait_ns(reset_min_ns());
        chip_reset_release();
      end
      if (kind != CHIP_RESET) begin
        wait_ns(bus_offset_ns);
        bus_reset_assert();
        wait_ns(reset_min_ns());
        bus_ops.delete();
        bus_ops.push_back(bus_op(1'b0, ID_ADDR));
        bus_reset_release(1'b1);
        first_ok = bus_ops[0].done && !bus_ops[0].error;
        first_data = bus_ops[0].rdata;
      end
    join
  endtask
