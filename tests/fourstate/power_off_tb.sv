// ============================================================================
// power_off_tb.sv  Four-state simulation with VDD_SW switched off
// ============================================================================

`timescale 1ns/1ps

module power_off_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [63:0]  cpl_data;
  logic         pwr_off_req;
  logic         pwr_off_ack;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arid;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [3:0]   m_axi_rid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awid;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic [3:0]   m_axi_bid;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         rail_on;

  txp_top dut (.*);

  `include "sram_x.svh"

  fourstate_axi_mem u_mem (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rid     (m_axi_rid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bid     (m_axi_bid),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  fourstate_pwr_mgr u_pwr_mgr (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .rail_on     (rail_on)
  );

  always #0.5 clk_core = ~clk_core;

  // ==========================================================================
  // Result
  // ==========================================================================

  localparam int CYCLE_LIMIT = 20000;

  int    cycle = 0;
  string phase = "reset";

  task automatic fail(input string message);
    $display("POWEROFF FAIL %s at cycle %0d (%s)", message, cycle, phase);
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("time-out after %0d cycles", CYCLE_LIMIT));
    end
  end

  // ==========================================================================
  // VDD_SW off
  // ==========================================================================

  // While the rail is not on, every slice output port is forced to X. Every
  // slice register and SRAM word is also set to X when the rail starts to
  // fall, so after the rail returns the slices hold X until their reset.
  // +state_ones sets the registers to known values that the slice assertions
  // reject instead, since X state cannot show what check_enable holds off.
  `define SLICE_PORTS_UNKNOWN(slice) \
    force slice.fill_credit = 1'bx; \
    force slice.drain_valid = 1'bx; \
    force slice.drain_data  = 'x; \
    force slice.drain_mask  = 'x; \
    force slice.drain_tag   = 'x; \
    force slice.scan_out    = 'x;

  `define SLICE_PORTS_RELEASED(slice) \
    release slice.fill_credit; \
    release slice.drain_valid; \
    release slice.drain_data; \
    release slice.drain_mask; \
    release slice.drain_tag; \
    release slice.scan_out;

  `define SLICE_STATE_LOST(slice, value) \
    slice.reset_n                            = value; \
    slice.u_fill_queue.line_valid            = value; \
    slice.u_fill_queue.line_data             = value; \
    slice.u_fill_queue.line_info             = value; \
    slice.u_fill_queue.write_pointer         = value; \
    slice.u_fill_queue.read_pointer          = value; \
    slice.u_fill_queue.count                 = value; \
    slice.u_fill_queue.fill_credit           = value; \
    for (int entry = 0; entry < 4; entry++) begin \
      slice.u_fill_queue.entry_data[entry]   = value; \
      slice.u_fill_queue.entry_info[entry]   = value; \
    end \
    slice.u_lane_map.map_valid               = value; \
    slice.u_lane_map.map_aligned             = value; \
    slice.u_lane_map.map_data                = value; \
    slice.u_lane_map.map_bank                = value; \
    slice.u_lane_map.map_word                = value; \
    slice.u_lane_map.map_quarter             = value; \
    slice.u_lane_map.map_same                = value; \
    slice.u_bank_arb.pending                 = value; \
    slice.u_bank_arb.fresh                   = value; \
    slice.u_bank_arb.half                    = value; \
    slice.u_bank_arb.after_winner            = value; \
    slice.u_bank_arb.write_grant             = value; \
    slice.u_bank_arb.write_slot              = value; \
    slice.u_bank_arb.write_enable            = value; \
    slice.u_bank_arb.write_address           = value; \
    slice.u_bank_arb.write_data              = value; \
    slice.u_drain_out.request_valid          = value; \
    slice.u_drain_out.request_info           = value; \
    slice.u_drain_out.read_stage_valid       = value; \
    slice.u_drain_out.read_stage_fp32        = value; \
    slice.u_drain_out.read_stage_shape       = value; \
    slice.u_drain_out.read_stage_unit        = value; \
    slice.u_drain_out.read_stage_tag         = value; \
    slice.u_drain_out.read_stage_mask        = value; \
    slice.u_drain_out.lane_stage_valid       = value; \
    slice.u_drain_out.lane_stage_fp32        = value; \
    slice.u_drain_out.lane_stage_shape       = value; \
    slice.u_drain_out.lane_stage_tag         = value; \
    slice.u_drain_out.lane_stage_mask        = value; \
    slice.u_drain_out.lane_stage_data        = value; \
    slice.u_drain_out.drain_valid            = value; \
    slice.u_drain_out.drain_data             = value; \
    slice.u_drain_out.drain_mask             = value; \
    slice.u_drain_out.drain_tag              = value;

  // Three registers differ from ones, because all ones passes every slice
  // assertion. A count of 4 fills the queue, half 0 keeps the queue head from
  // being taken, and a zero same-word matrix grants only each bank's winner.
  `define SLICE_STATE_REJECTED(slice) \
    slice.u_fill_queue.count                 = 3'd4; \
    slice.u_bank_arb.half                    = 1'b0; \
    slice.u_lane_map.map_same                = '0;

  event state_lost;
  bit   rail_lost = 1'b0;
  bit   no_isolation;
  bit   state_ones;
  int   rail_off_cycles = 0;

  initial begin
    no_isolation = $test$plusargs("no_isolation");
    state_ones   = $test$plusargs("state_ones");
  end

  always @(negedge rail_on) begin
    rail_lost = 1'b1;
    `SLICE_PORTS_UNKNOWN(dut.u_slice0)
    `SLICE_PORTS_UNKNOWN(dut.u_slice1)
    `SLICE_PORTS_UNKNOWN(dut.u_slice2)
    `SLICE_PORTS_UNKNOWN(dut.u_slice3)
    if (state_ones) begin
      `SLICE_STATE_LOST(dut.u_slice0, '1)
      `SLICE_STATE_LOST(dut.u_slice1, '1)
      `SLICE_STATE_LOST(dut.u_slice2, '1)
      `SLICE_STATE_LOST(dut.u_slice3, '1)
      `SLICE_STATE_REJECTED(dut.u_slice0)
      `SLICE_STATE_REJECTED(dut.u_slice1)
      `SLICE_STATE_REJECTED(dut.u_slice2)
      `SLICE_STATE_REJECTED(dut.u_slice3)
      $display("slice registers set to ones with a full fill queue and a bank conflict at cycle %0d", cycle);
    end else begin
      `SLICE_STATE_LOST(dut.u_slice0, 'x)
      `SLICE_STATE_LOST(dut.u_slice1, 'x)
      `SLICE_STATE_LOST(dut.u_slice2, 'x)
      `SLICE_STATE_LOST(dut.u_slice3, 'x)
    end
    -> state_lost;

    // Bad input for the check's own test: clamp open while the rail is off
    if (no_isolation) begin
      $display("isolation enable forced to 0 at cycle %0d", cycle);
      force dut.u_pwr_seq.slice_isolate = 1'b0;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_lost
    always @(state_lost) begin
      dut.u_slice0.u_tbuf.gen_bank[bank].u_sram.u_macro.rdata_out = 'x;
      dut.u_slice1.u_tbuf.gen_bank[bank].u_sram.u_macro.rdata_out = 'x;
      dut.u_slice2.u_tbuf.gen_bank[bank].u_sram.u_macro.rdata_out = 'x;
      dut.u_slice3.u_tbuf.gen_bank[bank].u_sram.u_macro.rdata_out = 'x;
      for (int word = 0; word < 128; word++) begin
        dut.u_slice0.u_tbuf.gen_bank[bank].u_sram.u_macro.memory[word] = 'x;
        dut.u_slice1.u_tbuf.gen_bank[bank].u_sram.u_macro.memory[word] = 'x;
        dut.u_slice2.u_tbuf.gen_bank[bank].u_sram.u_macro.memory[word] = 'x;
        dut.u_slice3.u_tbuf.gen_bank[bank].u_sram.u_macro.memory[word] = 'x;
      end
    end
  end

  // The forces end when the rail is back on, before the acknowledge falls
  always @(posedge rail_on) begin
    if (rail_lost) begin
      rail_lost = 1'b0;
      `SLICE_PORTS_RELEASED(dut.u_slice0)
      `SLICE_PORTS_RELEASED(dut.u_slice1)
      `SLICE_PORTS_RELEASED(dut.u_slice2)
      `SLICE_PORTS_RELEASED(dut.u_slice3)
      if (pwr_off_ack !== 1'b1) begin
        fail("acknowledge fell before the rail was back on");
      end
    end
  end

  always @(posedge clk_core) begin
    if (rail_lost) begin
      rail_off_cycles++;
    end
  end

  // Bad input for the check's own test: assertion enable without the pin
  // term. Icarus evaluates a force from anything but a whole net only once,
  // so each enable is a net of its own.
  wire slice0_enable = dut.u_slice0.reset_n && dut.u_slice0.reset_seen;
  wire slice1_enable = dut.u_slice1.reset_n && dut.u_slice1.reset_seen;
  wire slice2_enable = dut.u_slice2.reset_n && dut.u_slice2.reset_seen;
  wire slice3_enable = dut.u_slice3.reset_n && dut.u_slice3.reset_seen;

  initial begin
    if ($test$plusargs("no_pin_term")) begin
      force dut.u_slice0.check_enable = slice0_enable;
      force dut.u_slice1.check_enable = slice1_enable;
      force dut.u_slice2.check_enable = slice2_enable;
      force dut.u_slice3.check_enable = slice3_enable;
    end
  end

  // ==========================================================================
  // Known outputs at every edge after reset
  // ==========================================================================

  // $isunknown of a wide concatenation can report X where there is none in
  // Icarus 13, so every port is tested on its own by a reduction XOR.
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  bit monitor_on = 1'b0;

  always @(posedge clk_core) begin
    string names;
    names = "";
    if (monitor_on) begin
      if (unknown(cmd_ready))     names = {names, " cmd_ready"};
      if (unknown(cpl_valid))     names = {names, " cpl_valid"};
      if (cpl_valid === 1'b1 && unknown(cpl_data)) names = {names, " cpl_data"};
      if (unknown(pwr_off_req))   names = {names, " pwr_off_req"};
      if (unknown(m_axi_arvalid)) names = {names, " m_axi_arvalid"};
      if (m_axi_arvalid === 1'b1) begin
        if (unknown(m_axi_araddr))  names = {names, " m_axi_araddr"};
        if (unknown(m_axi_arlen))   names = {names, " m_axi_arlen"};
        if (unknown(m_axi_arsize))  names = {names, " m_axi_arsize"};
        if (unknown(m_axi_arburst)) names = {names, " m_axi_arburst"};
        if (unknown(m_axi_arid))    names = {names, " m_axi_arid"};
        if (unknown(m_axi_arcache)) names = {names, " m_axi_arcache"};
        if (unknown(m_axi_arprot))  names = {names, " m_axi_arprot"};
      end
      if (unknown(m_axi_rready))  names = {names, " m_axi_rready"};
      if (unknown(m_axi_awvalid)) names = {names, " m_axi_awvalid"};
      if (m_axi_awvalid === 1'b1) begin
        if (unknown(m_axi_awaddr))  names = {names, " m_axi_awaddr"};
        if (unknown(m_axi_awlen))   names = {names, " m_axi_awlen"};
        if (unknown(m_axi_awsize))  names = {names, " m_axi_awsize"};
        if (unknown(m_axi_awburst)) names = {names, " m_axi_awburst"};
        if (unknown(m_axi_awid))    names = {names, " m_axi_awid"};
        if (unknown(m_axi_awcache)) names = {names, " m_axi_awcache"};
        if (unknown(m_axi_awprot))  names = {names, " m_axi_awprot"};
      end
      if (unknown(m_axi_wvalid))  names = {names, " m_axi_wvalid"};
      if (m_axi_wvalid === 1'b1) begin
        if (unknown(m_axi_wdata))   names = {names, " m_axi_wdata"};
        if (unknown(m_axi_wstrb))   names = {names, " m_axi_wstrb"};
        if (unknown(m_axi_wlast))   names = {names, " m_axi_wlast"};
      end
      if (unknown(m_axi_bready))  names = {names, " m_axi_bready"};
      if (unknown(scan_out))      names = {names, " scan_out"};
      if (test_mode && pwr_off_req !== 1'b0) names = {names, " pwr_off_req (not 0 in test mode)"};
      if (names != "" && rail_on === 1'b1) begin
        fail($sformatf("unknown output:%s (rail on)", names));
      end
      if (names != "") begin
        fail($sformatf("unknown output:%s (rail off)", names));
      end
    end
  end

  // ==========================================================================
  // Command link
  // ==========================================================================

  localparam logic [7:0] OP_CFG_WRITE = 8'h01;
  localparam logic [7:0] OP_CFG_READ  = 8'h02;
  localparam logic [7:0] OP_DESC      = 8'h03;
  localparam logic [7:0] OP_PWR_DOWN  = 8'h04;
  localparam logic [7:0] OP_PWR_UP    = 8'h05;

  localparam logic [3:0] ST_OK         = 4'd0;
  localparam logic [3:0] ST_SLICES_OFF = 4'd2;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h03;

  localparam int WAIT_LIMIT = 4000;

  logic [7:0]  tag = 8'd0;
  logic [63:0] completions [$];

  always @(posedge clk_core) begin
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions.push_back(cpl_data);
    end
  end

  task automatic send_beat(input logic [127:0] data, input logic last);
    int waited;
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_data  = data;
    cmd_last  = last;
    waited    = 0;
    do begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) fail("command beat not accepted");
    end while (cmd_ready !== 1'b1);
    @(negedge clk_core);
    cmd_valid = 1'b0;
    cmd_data  = '0;
    cmd_last  = 1'b0;
  endtask

  // Packets go one at a time, so the next completion must be this packet's
  task automatic complete(input logic [7:0] opcode, input logic [3:0] status, output logic [31:0] read_data);
    logic [63:0] word;
    int          waited;
    waited = 0;
    while (completions.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("no completion for opcode %0h tag %0d", opcode, tag));
    end
    word = completions.pop_front();
    if (word[7:0] !== opcode || word[15:8] !== tag || word[19:16] !== status || word[31:20] !== 12'd0) begin
      fail($sformatf("completion %h, expected opcode %0h tag %0d status %0d", word, opcode, tag, status));
    end
    read_data = word[63:32];
    tag++;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    send_beat({64'd0, value, 8'd0, address, tag, OP_CFG_WRITE}, 1'b1);
    complete(OP_CFG_WRITE, ST_OK, ignored);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    send_beat({96'd0, 8'd0, address, tag, OP_CFG_READ}, 1'b1);
    complete(OP_CFG_READ, ST_OK, value);
  endtask

  task automatic power(input logic [7:0] opcode);
    logic [31:0] ignored;
    send_beat({112'd0, tag, opcode}, 1'b1);
    complete(opcode, ST_OK, ignored);
  endtask

  // ==========================================================================
  // Transform
  // ==========================================================================

  // 64 x 64 BF16, row-major with a 128-byte pitch on both sides
  localparam int          SIZE      = 64;
  localparam logic [39:0] SOURCE0   = 40'h00_0001_0000;
  localparam logic [39:0] TARGET0   = 40'h00_0001_2000;
  localparam logic [39:0] SOURCE1   = 40'h00_0001_4000;
  localparam logic [39:0] TARGET1   = 40'h00_0001_6000;
  localparam logic [39:0] TARGET2   = 40'h00_0001_8000;
  localparam logic [63:0] ROW_MAJOR = (64'd5 << 30) | 64'd128;

  function automatic logic [39:0] unit_address(input logic [39:0] base, input int row, input int column);
    return base + 40'(row * 128 + column * 2);
  endfunction

  function automatic logic [15:0] source_unit(input int seed, input int row, input int column);
    return {4'(seed), 6'(row), 6'(column)};
  endfunction

  task automatic fill_source(input logic [39:0] base, input int seed);
    for (int row = 0; row < SIZE; row++) begin
      for (int column = 0; column < SIZE; column++) begin
        u_mem.store_unit(unit_address(base, row, column), source_unit(seed, row, column));
      end
    end
  endtask

  task automatic transform(input logic [39:0] source, input logic [39:0] target, input logic [3:0] status);
    logic [255:0] descriptor;
    logic [31:0]  ignored;
    descriptor = {ROW_MAJOR, ROW_MAJOR, 15'd0, 1'b0, 16'(SIZE), 16'(SIZE), target, source};
    send_beat({112'd0, tag, OP_DESC}, 1'b0);
    send_beat(descriptor[127:0], 1'b0);
    send_beat(descriptor[255:128], 1'b1);
    complete(OP_DESC, status, ignored);
  endtask

  // Destination unit (c, r) is source unit (r, c)
  task automatic check_transpose(input logic [39:0] target, input int seed);
    int          errors;
    logic [15:0] value;
    errors = 0;
    for (int row = 0; row < SIZE; row++) begin
      for (int column = 0; column < SIZE; column++) begin
        value = u_mem.load_unit(unit_address(target, column, row));
        if (value !== source_unit(seed, row, column)) begin
          if (errors < 4) begin
            $display("destination unit (%0d, %0d) at %h is %h, expected %h", column, row,
                     unit_address(target, column, row), value, source_unit(seed, row, column));
          end
          errors++;
        end
      end
    end
    if (errors != 0) fail($sformatf("%0d destination units wrong", errors));
  endtask

  task automatic expect_lines(input int reads, input int writes, input int read_base, input int write_base);
    if (u_mem.lines_read - read_base != reads || u_mem.lines_written - write_base != writes) begin
      fail($sformatf("%0d lines read and %0d written, expected %0d and %0d", u_mem.lines_read - read_base,
                     u_mem.lines_written - write_base, reads, writes));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          read_base;
    int          write_base;
    int          waited;
    int          start_cycle;

    fill_source(SOURCE0, 1);
    fill_source(SOURCE1, 2);

    // Reset, 8 edges
    repeat (8) @(posedge clk_core);
    #0.1 rst_n = 1'b1;
    @(posedge clk_core);
    monitor_on = 1'b1;

    // Power-up after reset
    phase  = "power-up after reset";
    waited = 0;
    do begin
      cfg_read(REG_STATUS, value);
      waited++;
      if (waited > 200) fail("STATUS bit 0 never rose after reset");
    end while (value[0] !== 1'b1);
    cfg_read(REG_ID, value);
    if (value !== 32'h5458_5001) fail($sformatf("ID reads %h", value));

    // First transform
    phase       = "transform before power-off";
    read_base   = u_mem.lines_read;
    write_base  = u_mem.lines_written;
    start_cycle = cycle;
    transform(SOURCE0, TARGET0, ST_OK);
    expect_lines(128, 128, read_base, write_base);
    check_transpose(TARGET0, 1);
    $display("transform before power-off: %0d cycles", cycle - start_cycle);

    // Power-down
    phase = "PWR_DOWN";
    power(OP_PWR_DOWN);
    waited = 0;
    while (u_pwr_mgr.state != u_pwr_mgr.OFF) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) fail("rail never reached off");
    end
    $display("rail off at cycle %0d", cycle);
    if (!unknown(dut.u_iso_clamp0.data_in) || !unknown(dut.u_iso_clamp3.data_in)) begin
      fail("slice outputs known at the clamp with the rail off");
    end

    // Configuration and a descriptor with the rail off
    phase      = "rail off";
    read_base  = u_mem.lines_read;
    write_base = u_mem.lines_written;
    cfg_write(REG_SCRATCH, 32'hA5C3_0F96);
    cfg_read(REG_SCRATCH, value);
    if (value !== 32'hA5C3_0F96) fail($sformatf("SCRATCH reads %h", value));
    cfg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS reads %h with the rail off", value));
    transform(SOURCE1, TARGET1, ST_SLICES_OFF);
    power(OP_PWR_DOWN);
    wait_cycles(200);
    cfg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS reads %h with the rail off", value));
    expect_lines(0, 0, read_base, write_base);
    if (u_pwr_mgr.state != u_pwr_mgr.OFF) fail("rail came back before PWR_UP");

    // Power-up
    phase = "PWR_UP";
    power(OP_PWR_UP);
    if (pwr_off_ack !== 1'b0 || rail_on !== 1'b1) fail("PWR_UP completed before the rail was back");
    cfg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads %h after PWR_UP", value));

    // Transform after power returns, on new data
    phase       = "transform after power-up";
    read_base   = u_mem.lines_read;
    write_base  = u_mem.lines_written;
    start_cycle = cycle;
    transform(SOURCE1, TARGET1, ST_OK);
    expect_lines(128, 128, read_base, write_base);
    check_transpose(TARGET1, 2);
    $display("transform after power-up: %0d cycles", cycle - start_cycle);

    // Test mode with the rail off, which lowers the request, so the manager
    // restores the rail and the isolation follows the acknowledge
    phase = "PWR_DOWN before test mode";
    power(OP_PWR_DOWN);
    waited = 0;
    while (u_pwr_mgr.state != u_pwr_mgr.OFF) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) fail("rail never reached off");
    end
    phase = "test mode, rail off";
    @(negedge clk_core);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    waited    = 0;
    while (u_pwr_mgr.state != u_pwr_mgr.IDLE) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) fail("rail never restored in test mode");
    end
    wait_cycles(50);

    // Block reset, entered in test mode
    phase = "block reset after test mode";
    @(negedge clk_core);
    rst_n = 1'b0;
    wait_cycles(2);
    @(negedge clk_core);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    wait_cycles(6);
    #0.1 rst_n = 1'b1;
    waited = 0;
    do begin
      cfg_read(REG_STATUS, value);
      waited++;
      if (waited > 200) fail("STATUS bit 0 never rose after reset");
    end while (value[0] !== 1'b1);
    cfg_read(REG_SCRATCH, value);
    if (value !== 32'd0) fail($sformatf("SCRATCH reads %h after reset", value));

    phase      = "transform after block reset";
    read_base  = u_mem.lines_read;
    write_base = u_mem.lines_written;
    transform(SOURCE0, TARGET2, ST_OK);
    expect_lines(128, 128, read_base, write_base);
    check_transpose(TARGET2, 1);

    wait_cycles(50);
    if (u_mem.errors != 0) fail($sformatf("%0d AXI4 errors", u_mem.errors));
    if (u_pwr_mgr.errors != 0) fail($sformatf("%0d power handshake errors", u_pwr_mgr.errors));
    if (completions.size() != 0) fail("completion without a packet");
    $display("POWEROFF PASS %0d cycles with the rail not on, %0d cycles in all", rail_off_cycles, cycle);
    $finish;
  end

endmodule
