  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] CHIP_THR_ADDR = 12'h008;
  localparam logic [11:0] RATIO_ADDR = 12'h00C;
  localparam logic [11:0] FLOOR_MIN_ADDR = 12'h010;
  localparam logic [11:0] ADAPT_ADDR = 12'h014;
  localparam logic [11:0] IRQ_CFG_ADDR = 12'h018;
  localparam logic [11:0] COMMIT_ADDR = 12'h01C;
  localparam logic [11:0] STATUS_ADDR = 12'h020;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h024;
  localparam logic [11:0] REP_MISSED_ADDR = 12'h028;
  localparam logic [11:0] REP_SEQ_ADDR = 12'h100;
  localparam logic [11:0] REP_DETECT_ADDR = 12'h104;
  localparam logic [11:0] REP_COUNT_ADDR = 12'h108;
  localparam logic [11:0] CODE_ADDR = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5249_5330;
  localparam logic [31:0] COMMIT_GO = 32'h1;
  localparam logic [31:0] COMMIT_SETTLE = 32'h2;
  localparam logic [31:0] STATUS_SETTLING = 32'h8;
  localparam int BUS_LIMIT = 4000;

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          aborted;
    int          waits;
    longint      done_edge;
  } bus_op_t;

  bus_op_t bus_ops[$];
  bit      bus_armed = 1'b0;

  function automatic bus_op_t bus_op(bit write, logic [11:0] addr, logic [31:0] wdata = '0);
    bus_op_t op;
    op.select = 1'b1;
    op.trans = 2'b10;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.size = 3'b010;
    op.rdata = '0;
    op.error = 1'b0;
    op.done = 1'b0;
    op.aborted = 1'b0;
    op.waits = 0;
    op.done_edge = 0;
    return op;
  endfunction

  function automatic void drive_idle();
    ahb_hsel_drive <= 1'b0;
    ahb_htrans_drive <= 2'b00;
    ahb_hwrite_drive <= 1'b0;
    ahb_haddr_drive <= 12'(random32() & 32'hffc);
  endfunction

  function automatic void drive_address(bus_op_t op);
    ahb_hsel_drive <= op.select;
    ahb_htrans_drive <= op.trans;
    ahb_hwrite_drive <= op.write;
    ahb_haddr_drive <= op.addr;
    ahb_hsize_drive <= op.size;
    ahb_hburst_drive <= 3'(random32() % 8);
    ahb_hprot_drive <= 4'(random32());
  endfunction

  // bus_ops run as back-to-back pipelined transfers. An entry that is no
  // transfer (hsel low, htrans IDLE or BUSY) is driven for one cycle. After
  // the first ERROR cycle the next address phase is cancelled and issued again
  task automatic bus_engine(bit at_edge);
    int next;
    int address_op;
    int data_op;
    int cycles;
    bit cancel;
    bit ready;
    bit resp;
    logic [31:0] rdata;
    next = 0;
    address_op = -1;
    data_op = -1;
    cycles = 0;
    if (!at_edge)
      @(posedge hclk);
    forever begin
      ready = ahb_hready;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      cancel = 1'b0;
      if (!hrst_n && !at_edge) begin
        foreach (bus_ops[k])
          if (!bus_ops[k].done)
            bus_ops[k].aborted = 1'b1;
        drive_idle();
        break;
      end
      at_edge = 1'b0;
      if (ready) begin
        if (data_op >= 0) begin
          bus_ops[data_op].rdata = rdata;
          bus_ops[data_op].error = resp;
          bus_ops[data_op].done = 1'b1;
          bus_ops[data_op].done_edge = edge_count;
          data_op = -1;
          cycles = 0;
        end
        if (address_op >= 0) begin
          data_op = address_op;
          address_op = -1;
          ahb_hwdata_drive <= bus_ops[data_op].wdata;
        end
      end else if (data_op >= 0) begin
        bus_ops[data_op].waits++;
        if (resp) begin
          cancel = 1'b1;
          if (address_op >= 0) begin
            next = address_op;
            address_op = -1;
          end
        end
      end
      if (ready || cancel) begin
        if (!cancel && next < bus_ops.size()) begin
          drive_address(bus_ops[next]);
          if (bus_ops[next].select && bus_ops[next].trans[1])
            address_op = next;
          else
            bus_ops[next].done = 1'b1;
          next++;
        end else begin
          drive_idle();
        end
      end
      if (address_op < 0 && data_op < 0 && next >= bus_ops.size())
        break;
      cycles++;
      if (cycles > BUS_LIMIT) begin
        fail($sformatf("bus transfer to %h not complete after %0d cycles", bus_ops[next > 0 ? next - 1 : 0].addr,
                       BUS_LIMIT));
        drive_idle();
        break;
      end
      @(posedge hclk);
    end
  endtask

  // the master runs as one process, so that Verilator does not copy it into
  // every caller. With at_edge set it drives the first address phase in the
  // current time step, which must be an hclk edge
  bit bus_request = 1'b0;
  bit bus_request_at_edge = 1'b0;

  initial begin
    forever begin
      wait (bus_request);
      bus_engine(bus_request_at_edge);
      bus_request = 1'b0;
    end
  end

  task automatic bus_run(bit at_edge = 1'b0);
    if (bus_request)
      fail("bus master entered twice");
    bus_request_at_edge = at_edge;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  // the report reader and the writes of a change share the master
  bit bus_claimed = 1'b0;

  task automatic bus_claim();
    while (bus_claimed)
      @(posedge hclk);
    bus_claimed = 1'b1;
  endtask

  task automatic bus_release();
    bus_claimed = 1'b0;
  endtask

  task automatic bus_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    bus_ops.delete();
    bus_ops.push_back(bus_op(write, addr, wdata));
    bus_run();
    rdata = bus_ops[0].rdata;
    error = bus_ops[0].error || bus_ops[0].aborted;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bus_access(1'b0, addr, '0, data, error);
    check(!error, $sformatf("read of %h gave ERROR", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_access(1'b1, addr, data, unused, error);
    check(!error, $sformatf("write of %h to %h gave ERROR", data, addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask), $sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, data,
                                                      value, mask));
  endtask

  task automatic bus_cycles(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // waits for CONFIGURED and no commit in flight
  task automatic wait_configured(int limit, string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    while (tries < limit) begin
      reg_read(COMMIT_ADDR, data);
      if (data[1] && !data[0])
        break;
      bus_cycles(4);
      tries++;
    end
    check(data[1] && !data[0], $sformatf("%s: COMMIT reads %h, CONFIGURED and not BUSY expected", what, data));
  endtask

  task automatic commit(string what);
    reg_write(COMMIT_ADDR, 32'h1);
    wait_configured(500, what);
  endtask

  // The master drives the address phase at the next hclk edge, so a write's
  // data phase ends two to three hclk cycles after it is started.
  function automatic int write_lead_cycles();
    return int'(2.5 * hclk_period_ns / chip_period_ns);
  endfunction

  // A commit leaves one hclk cycle after the data phase of its COMMIT.GO
  // write, the chip side takes it at E, at most four chip_clk edges later, and
  // acknowledges at E + 2. BUSY clears at most four hclk edges after that. The
  // first count is in chip_clk edges from the end of the data phase to the
  // latest E, the second in hclk cycles in which BUSY can read 1.
  function automatic int commit_take_cycles();
    return 4 + cycles_up(hclk_period_ns, chip_period_ns);
  endfunction

  function automatic int commit_busy_cycles();
    return 4 + cycles_up(6.0 * chip_period_ns, hclk_period_ns);
  endfunction

  // bus response rules
  bit          bus_data_phase = 1'b0;
  bit          bus_data_write = 1'b0;
  logic [11:0] bus_data_addr = '0;
  bit          bus_error_first = 1'b0;

  bit bus_trace = 1'b0;

  initial
    bus_trace = $test$plusargs("bus_trace");

  always @(posedge hclk) begin
    if (bus_trace)
      $display("%0d ns bus: rst %b sel %b trans %b write %b addr %h wdata %h ready %b readyout %b resp %b rdata %h", $time,
               hrst_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp,
               ahb_hrdata);
    if (!hrst_n) begin
      if (bus_armed)
        assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
        else $error("slave not idle and OKAY during hrst_n (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp);
      bus_data_phase = 1'b0;
      bus_error_first = 1'b0;
    end else if (bus_armed) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp, irq}))
      else $error("bus outputs unknown after reset");
      if (bus_error_first) begin
        assert (ahb_hresp && ahb_hreadyout)
        else $error("ERROR response not two cycles (hresp %b hreadyout %b)", ahb_hresp, ahb_hreadyout);
        bus_error_first = 1'b0;
      end else if (ahb_hresp) begin
        assert (!ahb_hreadyout && bus_data_phase)
        else $error("ERROR response without its first cycle or without a transfer");
        bus_error_first = 1'b1;
      end
      assert (bus_data_phase || ahb_hreadyout)
      else $error("hreadyout low with no transfer in data phase");
      assert (!bus_data_phase || bus_data_addr >= CODE_ADDR || ahb_hreadyout)
      else $error("register access at %h took a wait state", bus_data_addr);
      if (bus_data_phase && ahb_hreadyout && !bus_data_write)
        assert (!$isunknown(ahb_hrdata))
        else $error("read data of %h unknown", bus_data_addr);
      if (ahb_hready) begin
        bus_data_phase = ahb_hsel && ahb_htrans[1];
        bus_data_addr = ahb_haddr;
        bus_data_write = ahb_hwrite;
      end
    end
  end
