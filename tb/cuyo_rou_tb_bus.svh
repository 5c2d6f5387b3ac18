// Register bus master and monitor

  // register bus state
  int          aclk_edges;
  int          bus_low_edges;
  int          bus_high_edges;
  bit          bus_judged;
  int          core_low_aclk_edges;
  int          core_high_aclk_edges;
  int          taken_reset_edge;
  bit          write_pending;
  bit          read_pending;
  bit          bvalid_waiting;
  bit          rvalid_waiting;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  bit          bus_garbage;

  // when the last read was answered, and whether rst_n was low then
  realtime     read_answer_time;
  bit          read_answer_in_reset;
  realtime     core_fall_time;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  // Writes before the first reset may land after it, so they go only where
  // they can't change what the runs expect.
  logic [11:0] garbage_address [8] = '{12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h3F0};

  // captured outputs, stable from one falling edge of s_axi_aclk to the next rising one
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  always @(negedge s_axi_aclk) begin
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
    if (bus_garbage) begin
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = 5'(random_word());
      s_axi_awaddr = garbage_address[random_range(0, 7)];
      s_axi_araddr = 12'(random_word());
      s_axi_wdata = random_word();
      s_axi_wstrb = 4'(random_word());
    end
  end

  // The register bus reset clears both response valids as it falls, which
  // may be after the falling edge that captured them, so take them again.
  always @(negedge s_axi_aresetn) begin
    #0.001;
    seen_bvalid = s_axi_bvalid;
    seen_rvalid = s_axi_rvalid;
  end

  // No access may be taken from the fourth s_axi_aclk edge at which rst_n is
  // low, while s_axi_aresetn is low, or at the first three edges after
  // either reset rises. The register bus sees rst_n through two flops, so an
  // access offered at the first or second low edge is still taken.
  function automatic bit bus_quiet();
    if (!rst_n) begin
      return core_low_aclk_edges > CORE_RESET_TAKE_ACLK;
    end
    return core_high_aclk_edges <= BUS_QUIET_ACLK || bus_high_edges <= BUS_QUIET_ACLK;
  endfunction

  always @(posedge s_axi_aclk) begin
    aclk_edges++;

    // count the edges of the core reset as the register bus samples it
    if (rst_n) begin
      core_high_aclk_edges++;
    end else begin
      core_low_aclk_edges = core_high_aclk_edges > 0 ? 1 : core_low_aclk_edges + 1;
      core_high_aclk_edges = 0;
    end

    if (!s_axi_aresetn) begin
      bus_low_edges++;
      bus_high_edges = 0;
      write_pending = 0;
      read_pending = 0;
      bvalid_waiting = 0;
      rvalid_waiting = 0;

      // judge the valids from the first edge of every reset after the first
      if (bus_judged || bus_low_edges > POWER_UP_GRACE) begin
        bus_judged = 1;
        if (seen_bvalid === 1'b1 || seen_rvalid === 1'b1) begin
          fail($sformatf("%s high at edge %0d of a register bus reset",
                         either(seen_bvalid === 1'b1, "s_axi_bvalid", "s_axi_rvalid"), bus_low_edges));
        end
      end
      if (bus_judged && bus_low_edges > RESET_GRACE) begin
        if ((s_axi_awvalid && seen_awready === 1'b1) || (s_axi_arvalid && seen_arready === 1'b1)) begin
          fail("register access taken while s_axi_aresetn is low");
        end
      end
    end else begin
      bus_low_edges = 0;
      bus_high_edges++;
      if (bus_judged && core_judged) begin
        bus_edge();
      end
    end
  end

  function automatic void bus_edge();
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    if ($isunknown({seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid})) begin
      fail("register bus ready or valid output unknown");
      return;
    end
    aw_taken = s_axi_awvalid && seen_awready;
    w_taken = s_axi_wvalid && seen_wready;
    ar_taken = s_axi_arvalid && seen_arready;
    b_taken = seen_bvalid && s_axi_bready;
    r_taken = seen_rvalid && s_axi_rready;

    // acceptance rules
    if ((aw_taken || w_taken || ar_taken) && bus_quiet()) begin
      fail($sformatf("register access taken %s", either(rst_n,
           "within three s_axi_aclk cycles after a reset",
           $sformatf("at edge %0d of a core reset", core_low_aclk_edges))));
    end
    if (aw_taken || ar_taken) begin
      taken_reset_edge = rst_n ? 0 : core_low_aclk_edges;
    end
    if (aw_taken != w_taken) begin
      fail($sformatf("write address and data not taken together (address %b, data %b)", aw_taken, w_taken));
    end
    if (aw_taken && ar_taken) begin
      fail("write and read taken in one cycle");
    end
    if ((aw_taken || ar_taken) && (write_pending || read_pending)) begin
      fail("access taken while another is pending");
    end
    if (ar_taken && s_axi_awvalid && s_axi_wvalid) begin
      fail("read taken ahead of a write offered in the same cycle");
    end

    // responses
    if (seen_bvalid && !write_pending) begin
      fail("write response with no write pending");
    end
    if (seen_rvalid && !read_pending) begin
      fail("read response with no read pending");
    end
    if (bvalid_waiting && (!seen_bvalid || seen_bresp !== held_bresp)) begin
      fail("write response changed before it was taken");
    end
    if (rvalid_waiting && (!seen_rvalid || seen_rresp !== held_rresp || seen_rdata !== held_rdata)) begin
      fail("read response changed before it was taken");
    end
    bvalid_waiting = seen_bvalid && !s_axi_bready;
    rvalid_waiting = seen_rvalid && !s_axi_rready;
    held_bresp = seen_bresp;
    held_rresp = seen_rresp;
    held_rdata = seen_rdata;

    if (b_taken) begin
      write_pending = 0;
    end
    if (r_taken) begin
      read_pending = 0;
      read_answer_time = $realtime;
      read_answer_in_reset = !rst_n;
    end
    if (aw_taken) begin
      write_pending = 1;
    end
    if (ar_taken) begin
      read_pending = 1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // master

  localparam int BUS_TIMEOUT = 1000;

  // keeps BREADY and RREADY low, so that a response waits until a bus reset
  bit response_held;

  task automatic bus_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
  endtask

  // style: 0 address and data together, 1 address first, 2 data first,
  // 3 together with a slow response ready
  task automatic drive_bus_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int style, output logic [1:0] response, output bit done);
    int wait_edges;
    int lag;
    bit address_taken;
    bit data_taken;
    done = 0;
    response = 2'bxx;
    lag = random_range(1, 3);
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = style != 2;
    s_axi_wvalid = style != 1;
    s_axi_bready = style != 3 && !response_held;
    address_taken = 0;
    data_taken = 0;
    wait_edges = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        @(negedge s_axi_aclk);
        bus_idle();
        return;
      end
      address_taken |= s_axi_awvalid && seen_awready === 1'b1;
      data_taken |= s_axi_wvalid && seen_wready === 1'b1;
      wait_edges++;
      if (wait_edges > BUS_TIMEOUT) begin
        fail($sformatf("write of %03h not taken", address));
        bus_idle();
        return;
      end
      @(negedge s_axi_aclk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (wait_edges >= lag) begin
        s_axi_awvalid = !address_taken;
        s_axi_wvalid = !data_taken;
      end
    end
    s_axi_awaddr = 12'(random_word());
    s_axi_wdata = random_word();
    wait_edges = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        @(negedge s_axi_aclk);
        bus_idle();
        return;
      end
      if (seen_bvalid === 1'b1 && s_axi_bready) begin
        response = seen_bresp;
        break;
      end
      wait_edges++;
      if (wait_edges > BUS_TIMEOUT) begin
        fail($sformatf("no response to the write of %03h", address));
        bus_idle();
        return;
      end
      @(negedge s_axi_aclk);
      if (style == 3 && !response_held) begin
        s_axi_bready = chance(40);
      end
    end
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
    done = 1;
    total_accesses++;
  endtask

  task automatic drive_bus_read(input logic [11:0] address, input bit slow,
                          output logic [31:0] data, output logic [1:0] response, output bit done);
    int wait_edges;
    done = 0;
    data = 'x;
    response = 2'bxx;
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = !slow && !response_held;
    wait_edges = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        @(negedge s_axi_aclk);
        bus_idle();
        return;
      end
      if (seen_arready === 1'b1) begin
        break;
      end
      wait_edges++;
      if (wait_edges > BUS_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", address));
        bus_idle();
        return;
      end
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_word());
    wait_edges = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        @(negedge s_axi_aclk);
        bus_idle();
        return;
      end
      if (seen_rvalid === 1'b1 && s_axi_rready) begin
        data = seen_rdata;
        response = seen_rresp;
        break;
      end
      wait_edges++;
      if (wait_edges > BUS_TIMEOUT) begin
        fail($sformatf("no response to the read of %03h", address));
        bus_idle();
        return;
      end
      @(negedge s_axi_aclk);
      if (slow && !response_held) begin
        s_axi_rready = chance(40);
      end
    end
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
    done = 1;
    total_accesses++;
  endtask

  // One process drives each direction, so that the many accesses of the
  // runs share one copy of the handshake code.
  bit          write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_style;
  logic [1:0]  write_response;
  bit          write_done;
  bit          read_request;
  logic [11:0] read_address;
  bit          read_slow;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_done;

  initial begin
    write_request = 0;
    forever begin
      wait (write_request);
      drive_bus_write(write_address, write_data, write_strobe, write_style, write_response, write_done);
      write_request = 0;
    end
  end

  initial begin
    read_request = 0;
    forever begin
      wait (read_request);
      drive_bus_read(read_address, read_slow, read_data, read_response, read_done);
      read_request = 0;
    end
  end

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int style, output logic [1:0] response, output bit done);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_style = style;
    write_request = 1;
    wait (!write_request);
    response = write_response;
    done = write_done;
  endtask

  task automatic bus_read(input logic [11:0] address, input bit slow,
                          output logic [31:0] data, output logic [1:0] response, output bit done);
    wait (!read_request);
    read_address = address;
    read_slow = slow;
    read_request = 1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    done = read_done;
  endtask

  // ---------------------------------------------------------------------
  // expected register contents

  function automatic bit mapped(logic [11:0] address);
    return address[11:2] <= REG_WAITERS[11:2];
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        result[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
    return result;
  endfunction

  // a write as the registers take it
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    case ({address[11:2], 2'b00})
      REG_CTRL: expect_ctrl = merge(expect_ctrl, data, strobe) & 32'h3;
      REG_HASH_KEY: begin
        expect_hash_key = merge(expect_hash_key, data, strobe) & 32'h7FF;
        if (live_count == 0) begin
          applied_key = expect_hash_key[10:0];
        end
      end
      REG_HOLD_LIMIT: begin
        value = merge(expect_hold_limit, data, strobe) & 32'hFF;
        expect_hold_limit = value == 0 ? 32'h1 : value;
      end
      REG_STALL_CYCLES: begin
        expect_stall_cycles = 0;
        stall_exact = 1;
      end
      REG_ERROR_COUNT: expect_error_count = 0;
      REG_ERROR_LAST: expect_error_last = 0;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] expected_status();
    logic [31:0] value;
    value = 0;
    value[0] = 1'b1;
    value[1] = live_count == 0;
    value[2] = expect_hash_key[10:0] != applied_key;
    value[25:16] = 10'(live_count);
    return value;
  endfunction

  function automatic logic [31:0] expected_waiters();
    return {8'(waiters_in_use[3]), 8'(waiters_in_use[2]), 8'(waiters_in_use[1]), 8'(waiters_in_use[0])};
  endfunction

  // write a register, check the response, and note the new contents
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int style = 0);
    logic [1:0] response;
    bit done;
    bus_write(address, data, strobe, style, response, done);
    if (!done) begin
      fail($sformatf("write of %03h lost", address));
      return;
    end
    if (response !== (mapped(address) ? OKAY : SLVERR)) begin
      fail($sformatf("write of %03h gave response %0d", address, response));
    end
    apply_write(address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit slow = 0);
    logic [1:0] response;
    bit done;
    bus_read(address, slow, data, response, done);
    if (!done) begin
      fail($sformatf("read of %03h lost", address));
      data = 'x;
      return;
    end
    if (response !== (mapped(address) ? OKAY : SLVERR)) begin
      fail($sformatf("read of %03h gave response %0d", address, response));
    end
    if (!mapped(address) && data !== 0) begin
      fail($sformatf("read of unmapped %03h gave %08h", address, data));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string name, input bit slow = 0);
    logic [31:0] data;
    read_register(address, data, slow);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  // registers of a quiet design: nothing in flight and no hold
  task automatic check_quiet_registers();
    if (live_count == 0) begin
      applied_key = expect_hash_key[10:0];
    end
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, expect_ctrl, "CTRL");
    check_register(REG_HASH_KEY, expect_hash_key, "HASH_KEY");
    check_register(REG_HOLD_LIMIT, expect_hold_limit, "HOLD_LIMIT");
    check_register(REG_STATUS, expected_status(), "STATUS");
    check_register(REG_WAITERS, expected_waiters(), "WAITERS");
    check_register(REG_ERROR_COUNT, expect_error_count, "ERROR_COUNT");
    check_register(REG_ERROR_LAST, expect_error_last, "ERROR_LAST");
    if (stall_exact) begin
      check_register(REG_STALL_CYCLES, 32'(expect_stall_cycles), "STALL_CYCLES");
    end
  endtask
