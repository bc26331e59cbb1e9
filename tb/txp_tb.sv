// ============================================================================
// txp_tb.sv  Self-checking top-level testbench of Leonid-TXP
// ============================================================================

`timescale 1ns/1ps

module txp_tb;

  import txp_model_pkg::*;
  import txp_bench_pkg::*;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic         cpl_valid;
  logic         cpl_ready;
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

  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // ==========================================================================
  // Block, memory and power manager
  // ==========================================================================

  txp_top dut (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_last      (cmd_last),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .pwr_off_req   (pwr_off_req),
    .pwr_off_ack   (pwr_off_ack),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  txp_mem_axi u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arid    (m_axi_arid),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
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
    .awid    (m_axi_awid),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bid     (m_axi_bid),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  txp_pwr_mgr u_pwr (
    .clk         (clk),
    .rst_n       (rst_n),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string     test_name;
  int        seed;
  real       period_ns;
  longint    watchdog_cycles;
  txp_rng    rng;
  txp_memory expected_mem;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Counted on the falling edge, so that every process sees one value at the rising edge
  always @(negedge clk) txp_cycle++;

  always @(posedge clk) begin
    if (txp_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Bench view of the block
  // ==========================================================================

  typedef enum int {POWER_UNKNOWN, POWER_ON, POWER_OFF} power_known_t;

  bit [31:0]    shadow_scratch;
  bit [14:0]    shadow_attr;
  bit           queue_power_on;
  power_known_t power_known;
  longint       release_cycle;
  bit [7:0]     next_tag;
  int           next_serial;

  txp_packet    send_queue [$];
  txp_packet    config_expect [$];
  txp_packet    queued_expect [$];
  int           beat_index;
  bit           driver_flush;
  int           cmd_gap;
  int           cpl_stall;
  bit           cpl_hold;
  bit           probe_armed;
  bit           pause_after_header;
  bit           probe_done;
  bit           full_stall_seen;
  int           completions_seen;
  int           power_pending;
  longint       last_queued_cycle;

  // ==========================================================================
  // Command driver
  // ==========================================================================

  function automatic void header_accepted(txp_packet packet);
    packet.accept_cycle = txp_cycle;
    case (packet.kind)
      PACKET_CONFIG: begin
        if (packet.opcode == OP_CFG_WRITE && packet.status == ST_OK) begin
          if (packet.address == REG_SCRATCH) shadow_scratch = packet.write_data;
          if (packet.address == REG_AXI_ATTR) begin
            shadow_attr = packet.write_data[14:0] & AXI_ATTR_MASK[14:0];
            u_mem.attr_now = shadow_attr;
          end
        end
        if (packet.opcode == OP_CFG_READ && packet.status == ST_OK) begin
          case (packet.address)
            REG_ID:       packet.data = ID_VALUE;
            REG_AXI_ATTR: packet.data = {17'd0, shadow_attr};
            REG_SCRATCH:  packet.data = shadow_scratch;
            default:      packet.data = 0;
          endcase
        end
        config_expect.push_back(packet);
      end
      PACKET_STATUS: begin
        predict_status(packet);
        config_expect.push_back(packet);
      end
      PACKET_REJECT: begin
        config_expect.push_back(packet);
      end
      default: begin
        if (packet.kind == PACKET_POWER) begin
          power_known = POWER_UNKNOWN;
          power_pending++;
        end
        if (packet.job != null) u_mem.push_job(packet.job);
        queued_expect.push_back(packet);
      end
    endcase
  endfunction

  always @(posedge clk) begin
    bit advance;
    advance = !cmd_valid;
    if (rst_n && cmd_valid && cmd_ready && send_queue.size() > 0) begin
      advance = 1;
      if (beat_index == 0) header_accepted(send_queue[0]);
      beat_index++;
      if (beat_index == send_queue[0].beats.size()) begin
        if (send_queue[0].queued) last_queued_cycle = txp_cycle;
        void'(send_queue.pop_front());
        beat_index = 0;
      end
    end
    if (cmd_valid && !cmd_ready && send_queue.size() > 0 && beat_index == 0) begin
      if (send_queue[0].queued && queued_expect.size() >= 63) full_stall_seen = 1;
    end
    if (driver_flush) begin
      send_queue.delete();
      beat_index   = 0;
      driver_flush = 0;
      advance      = 1;
    end
    if (advance) begin
      if (send_queue.size() > 0 && !(pause_after_header && beat_index > 0) &&
          (probe_armed || !rng.chance(cmd_gap))) begin
        cmd_valid <= 1;
        cmd_data  <= send_queue[0].beats[beat_index];
        cmd_last  <= send_queue[0].lasts[beat_index];
      end else begin
        cmd_valid <= 0;
        cmd_data  <= '0;
        cmd_last  <= 0;
      end
    end
  end

  // ==========================================================================
  // Completion monitor
  // ==========================================================================

  bit        cpl_held;
  bit [63:0] cpl_held_data;
  longint    cpl_first_cycle;

  function automatic void check_packet(txp_packet packet, bit [63:0] word);
    bit [3:0]  status;
    bit [31:0] data;
    status = word[19:16];
    data   = word[63:32];
    if (status != packet.status) begin
      fail($sformatf("%s completed with status %0d, expected %0d", packet.name(), status, packet.status));
    end
    if (word[31:20] != 0) fail($sformatf("%s completion bits 31:20 are %h", packet.name(), word[31:20]));
    if ((data & packet.data_mask) != (packet.data & packet.data_mask)) begin
      fail($sformatf("%s read data %h, expected %h under mask %h", packet.name(), data, packet.data,
                     packet.data_mask));
    end

    if (packet.kind == PACKET_STATUS && status == ST_OK && data[0] && power_known == POWER_UNKNOWN &&
        power_pending == 0 && packet.accept_cycle > release_cycle) begin
      power_known = POWER_ON;
    end

    if (packet.job != null) begin
      txp_job job;
      job = packet.job;
      if (!job.finished()) begin
        fail($sformatf("%s completed with %0d of %0d lines read and %0d of %0d write responses", job.name(),
                       job.reads_done, job.reads_expected, job.responses_done, job.writes_expected));
      end else if (job.last_response_cycle >= cpl_first_cycle) begin
        fail($sformatf("%s completion valid in cycle %0d, last write response in cycle %0d", job.name(),
                       cpl_first_cycle, job.last_response_cycle));
      end
      if (u_mem.aw_total != u_mem.w_total) begin
        fail($sformatf("%s completed with %0d AW and %0d W", job.name(), u_mem.aw_total, u_mem.w_total));
      end
      if (!job.check_data) begin
        foreach (job.image.data[index]) expected_mem.lines[index] = u_mem.mem.read_line(index);
      end
    end

    if (packet.kind == PACKET_POWER) begin
      power_pending--;
      if (packet.opcode == OP_PWR_DOWN) begin
        if (packet.effective && !(u_pwr.req_rise_cycle < u_pwr.ack_rise_cycle &&
                                  u_pwr.ack_rise_cycle < cpl_first_cycle)) begin
          fail($sformatf("PWR_DOWN completed in cycle %0d, request rose in cycle %0d, acknowledge in cycle %0d",
                         cpl_first_cycle, u_pwr.req_rise_cycle, u_pwr.ack_rise_cycle));
        end
        power_known = POWER_OFF;
      end else begin
        if (packet.effective && !(u_pwr.req_fall_cycle < u_pwr.ack_fall_cycle &&
                                  u_pwr.ack_fall_cycle + 16 <= cpl_first_cycle)) begin
          fail($sformatf("PWR_UP completed in cycle %0d, request fell in cycle %0d, acknowledge in cycle %0d",
                         cpl_first_cycle, u_pwr.req_fall_cycle, u_pwr.ack_fall_cycle));
        end
        power_known = POWER_ON;
      end
      if (power_pending != 0) power_known = POWER_UNKNOWN;
    end
  endfunction

  function automatic bit head_is(ref txp_packet pending [$], input bit [7:0] opcode, input bit [7:0] tag);
    if (pending.size() == 0) return 0;
    return pending[0].opcode == opcode && pending[0].tag == tag;
  endfunction

  function automatic void take_completion(bit [63:0] word);
    bit [7:0] opcode;
    bit [7:0] tag;
    opcode = word[7:0];
    tag    = word[15:8];
    completions_seen++;
    if (head_is(config_expect, opcode, tag)) begin
      check_packet(config_expect.pop_front(), word);
    end else if (head_is(queued_expect, opcode, tag)) begin
      check_packet(queued_expect.pop_front(), word);
    end else begin
      fail($sformatf("unexpected completion %h (next expected: %s, %s)", word,
                     config_expect.size() > 0 ? config_expect[0].name() : "none",
                     queued_expect.size() > 0 ? queued_expect[0].name() : "none"));
    end
  endfunction

  always @(posedge clk) begin
    if (cpl_held && (!cpl_valid || cpl_data != cpl_held_data)) begin
      fail("completion changed or withdrawn before cpl_ready");
    end
    if (cpl_valid && !cpl_held) cpl_first_cycle = txp_cycle;
    if (rst_n && cpl_valid && cpl_ready) take_completion(cpl_data);
    cpl_held      = rst_n && cpl_valid && !cpl_ready;
    cpl_held_data = cpl_data;
    cpl_ready    <= !cpl_hold && !rng.chance(cpl_stall);
  end

  // ==========================================================================
  // Reset, power and port checks
  // ==========================================================================

  int     since_release;
  bit     reset_sampled;
  bit     req_before;

  bit     armed;

  // Nothing is judged before the first reset has acted
  always @(posedge clk) begin
    if (reset_sampled) armed = 1;

    // Outputs held while in reset and in the first cycle after it
    if (reset_sampled) begin
      if (cmd_ready || cpl_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready ||
          m_axi_bready || pwr_off_req) begin
        fail($sformatf("output active in reset: cmd_ready %b cpl_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b pwr_off_req %b",
                       cmd_ready, cpl_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                       m_axi_bready, pwr_off_req));
      end
    end else if (armed) begin
      if ($isunknown({cmd_ready, cpl_valid, cpl_data, pwr_off_req, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                      m_axi_rready, m_axi_bready, scan_out})) begin
        fail("block output unknown");
      end
      if (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid,
                                       m_axi_arcache, m_axi_arprot})) fail("AR request unknown");
      if (m_axi_awvalid && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid,
                                       m_axi_awcache, m_axi_awprot})) fail("AW request unknown");
      if (m_axi_wvalid && $isunknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast})) fail("W beat unknown");
    end

    // A beat offered from the end of reset must be taken by the second cycle after it
    since_release = rst_n ? since_release + 1 : -1;
    if (probe_armed && (since_release == 1 || since_release == 2)) begin
      if (cmd_valid && cmd_ready) begin
        probe_armed = 0;
        probe_done  = 1;
      end else if (since_release == 2) begin
        probe_armed = 0;
        fail($sformatf("command beat offered since reset not accepted in the second cycle after it (cmd_valid %b cmd_ready %b)",
                       cmd_valid, cmd_ready));
      end
    end

    // No memory traffic unless the rail is on and settled
    if (armed && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid) && (pwr_off_req || pwr_off_ack || !u_pwr.rail_on)) begin
      fail($sformatf("AXI4 request with pwr_off_req %b pwr_off_ack %b rail %s", pwr_off_req, pwr_off_ack,
                     u_pwr.rail.name()));
    end

    if (armed && test_mode && pwr_off_req) fail("pwr_off_req at 1 while test_mode is 1");

    // Power-down only once every earlier descriptor has completed
    if (armed && pwr_off_req && !req_before && u_mem.jobs.size() > 0) begin
      if (u_mem.jobs[0].first_read_cycle >= 0) begin
        fail($sformatf("pwr_off_req rose while %s was running", u_mem.jobs[0].name()));
      end
    end

    reset_sampled = !rst_n;
    req_before    = pwr_off_req;
  end

  // ==========================================================================
  // STATUS prediction
  // ==========================================================================

  function automatic void predict_status(txp_packet packet);
    bit must_be_off;
    packet.data      = 0;
    packet.data_mask = 32'hFFFF_FE00;

    must_be_off = !u_pwr.rail_on || pwr_off_ack || u_pwr.ack_q || power_known == POWER_OFF ||
                  txp_cycle < u_pwr.ack_fall_cycle + 16 || txp_cycle < release_cycle + 256 + 16;
    if (must_be_off) begin
      packet.data_mask[0] = 1;
    end else if (power_known == POWER_ON) begin
      packet.data_mask[0] = 1;
      packet.data[0]      = 1;
    end

    if (queued_expect.size() == 0) begin
      packet.data_mask[8:1] = 8'hFF;
    end else if (u_mem.jobs.size() > 0) begin
      if (u_mem.jobs[0].first_read_cycle >= 0 && u_mem.jobs[0].responses_done < u_mem.jobs[0].writes_expected) begin
        packet.data_mask[1] = 1;
        packet.data[1]      = 1;

        // With the oldest open command running, every open command still holds its entry.
        // A command whose last beat has just been taken may not be counted yet.
        if (queued_expect[0].job == u_mem.jobs[0] && txp_cycle > last_queued_cycle + 4) begin
          packet.data_mask[8:2] = 7'h7F;
          packet.data[8:2]      = 7'(queued_expect.size());
        end
      end
    end
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic txp_packet new_packet(bit [7:0] opcode);
    txp_packet packet;
    packet = new(opcode, next_tag);
    next_tag++;
    return packet;
  endfunction

  function automatic bit [127:0] header(bit [7:0] opcode, bit [7:0] tag, bit [7:0] address, bit [31:0] data);
    return {64'd0, data, 8'd0, address, tag, opcode};
  endfunction

  // Beats 2 and later of a packet of the wrong length carry filler
  function automatic void add_beats(txp_packet packet, bit [127:0] first, int count, int wanted,
                                    bit [127:0] second, bit [127:0] third);
    for (int beat = 0; beat < count; beat++) begin
      bit [127:0] value;
      value = (beat == 0) ? first : (beat == 1) ? second : (beat == 2) ? third : {4{32'hC0DE_0000 + beat}};
      packet.add_beat(value, beat == count - 1);
    end
    if (count != wanted) begin
      packet.kind   = PACKET_REJECT;
      packet.status = ST_BAD_LENGTH;
      packet.queued = 0;
      packet.job    = null;
    end
  endfunction

  task automatic send(txp_packet packet);
    send_queue.push_back(packet);
  endtask

  task automatic cfg_write(bit [7:0] address, bit [31:0] data, int beats = 1, bit [127:0] noise = 0);
    txp_packet packet;
    packet            = new_packet(OP_CFG_WRITE);
    packet.address    = address;
    packet.write_data = data;
    packet.status     = (address == REG_SCRATCH || address == REG_AXI_ATTR) ? ST_OK : ST_BAD_COMMAND;
    add_beats(packet, header(OP_CFG_WRITE, packet.tag, address, data) | noise, beats, 1, 0, 0);
    send(packet);
  endtask

  task automatic cfg_read(bit [7:0] address, int beats = 1, bit [127:0] noise = 0);
    txp_packet packet;
    packet         = new_packet(OP_CFG_READ);
    packet.address = address;
    packet.status  = (address <= REG_SCRATCH) ? ST_OK : ST_BAD_COMMAND;
    if (address == REG_STATUS) packet.kind = PACKET_STATUS;
    add_beats(packet, header(OP_CFG_READ, packet.tag, address, 32'd0) | noise, beats, 1, 0, 0);
    send(packet);
  endtask

  task automatic bad_opcode(bit [7:0] opcode, int beats = 1);
    txp_packet packet;
    packet        = new_packet(opcode);
    packet.kind   = PACKET_REJECT;
    packet.status = ST_BAD_COMMAND;
    add_beats(packet, header(opcode, packet.tag, 0, 0), beats, beats, {4{32'h0BAD_0002}}, {4{32'h0BAD_0003}});
    send(packet);
  endtask

  task automatic power(bit [7:0] opcode, int beats = 1);
    txp_packet packet;
    packet        = new_packet(opcode);
    packet.kind   = PACKET_POWER;
    packet.queued = 1;
    add_beats(packet, header(opcode, packet.tag, 0, 0), beats, 1, 0, 0);
    if (packet.kind == PACKET_POWER) begin
      packet.effective = (opcode == OP_PWR_DOWN) == queue_power_on;
      queue_power_on   = (opcode == OP_PWR_UP);
    end
    send(packet);
  endtask

  // Builds the expected outcome in queue order, so that each descriptor
  // sees what the earlier ones wrote.
  task automatic describe(txp_desc_t d, int beats = 3, int read_error = -1, int write_error = -1,
                          output txp_packet packet);
    packet        = new_packet(OP_DESC);
    packet.kind   = PACKET_DESC;
    packet.queued = 1;
    packet.status = desc_status(d);
    if (beats == 3 && desc_moves_data(d)) begin
      if (!queue_power_on) begin
        packet.status = ST_SLICES_OFF;
      end else begin
        packet.job = new(next_serial, d, expected_mem, shadow_attr);
        next_serial++;
        packet.job.read_error_beat   = read_error;
        packet.job.write_error_index = write_error;
        if (read_error >= 0) packet.job.check_data = 0;
        if (read_error >= 0 || write_error >= 0) packet.status = ST_AXI_ERROR;
        apply_image(packet.job.image, expected_mem);
      end
    end
    add_beats(packet, header(OP_DESC, packet.tag, 0, 0), beats, 3, d[127:0], d[255:128]);
    send(packet);
  endtask

  task automatic transfer(txp_desc_t d, int beats = 3);
    txp_packet packet;
    describe(d, beats, -1, -1, packet);
  endtask

  // ==========================================================================
  // Tensors
  // ==========================================================================

  typedef struct {
    int unsigned line_rows;
    int unsigned block_rows;
    int unsigned block_units;
    bit          swizzle;
  } shape_t;

  localparam shape_t ROW_MAJOR    = '{0, 0, 5, 0};
  localparam shape_t ROW_SWIZZLE  = '{0, 0, 5, 1};
  localparam shape_t PAIR_ROWS    = '{1, 1, 6, 0};
  localparam shape_t PAIR_LINES   = '{1, 1, 4, 0};
  localparam shape_t BLOCK_8X4    = '{3, 3, 2, 0};
  localparam shape_t BLOCK_16X16  = '{1, 4, 4, 0};
  localparam shape_t BLOCK_16X16W = '{3, 4, 4, 1};
  localparam shape_t BLOCK_8X8    = '{2, 3, 3, 0};
  localparam shape_t BLOCK_8X8T   = '{3, 3, 3, 0};
  localparam shape_t COLUMN_32    = '{5, 5, 6, 0};
  localparam shape_t COLUMN_16    = '{4, 4, 1, 0};
  localparam shape_t QUAD_ROWS    = '{2, 2, 3, 1};
  localparam shape_t BLOCK_32X32  = '{4, 5, 5, 0};
  localparam shape_t BLOCK_32X64S = '{1, 5, 6, 1};

  bit [39:0] next_region;

  function automatic bit [39:0] region(longint unsigned bytes, int offset_lines = 0);
    bit [39:0] base;
    base        = next_region + 64 * offset_lines;
    next_region = (next_region + bytes + 64 * offset_lines + 40'h1FFF) & ~40'hFFF;
    return base;
  endfunction

  function automatic txp_desc_t tensor(int unsigned rows, int unsigned cols, bit fp32, shape_t src, shape_t dst,
                                       int pad = 0, int offset_lines = 0);
    txp_layout_t src_layout;
    txp_layout_t dst_layout;
    int unsigned elem;
    bit [39:0]   src_base;
    bit [39:0]   dst_base;
    elem       = fp32 ? 2 : 1;
    src_layout = fit_layout(cols * elem, src.line_rows, src.block_rows, src.block_units, src.swizzle, pad);
    dst_layout = fit_layout(rows * elem, dst.line_rows, dst.block_rows, dst.block_units, dst.swizzle, pad);
    src_base   = region(layout_span(src_layout, rows), offset_lines);
    dst_base   = region(layout_span(dst_layout, cols), offset_lines);
    return make_desc(src_base, dst_base, rows, cols, fp32, src_layout, dst_layout);
  endfunction

  function automatic shape_t random_shape(bit fp32);
    shape_t shape;
    shape.line_rows   = rng.range(0, fp32 ? 4 : 5);
    shape.block_rows  = rng.range(shape.line_rows, 5);
    shape.block_units = rng.range(5 - shape.line_rows, 6);
    shape.swizzle     = rng.chance(50);
    return shape;
  endfunction

  function automatic txp_desc_t random_tensor(int max_rows, int max_cols);
    bit fp32;
    fp32 = rng.chance(35);
    return tensor(rng.range(1, max_rows), rng.range(1, fp32 ? max_cols / 2 : max_cols), fp32,
                  random_shape(fp32), random_shape(fp32), rng.range(0, 2), rng.range(0, 63));
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic tick(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // rst_n and the flush change a quarter period after an edge, away from the
  // edges at which the block samples them.
  task automatic block_reset(int cycles, bit probe);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n        = 0;
    driver_flush = 1;
    config_expect.delete();
    queued_expect.delete();
    power_pending = 0;
    @(posedge clk);
    #(period_ns / 4.0);
    test_mode = 0;
    if (probe) begin
      cfg_read(REG_ID);
      probe_armed = 1;
    end
    repeat (cycles - 1) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    expected_mem.copy_from(u_mem.mem);
    shadow_scratch = 0;
    shadow_attr    = 0;
    u_mem.attr_now = 0;
    queue_power_on = 1;
    power_known    = POWER_UNKNOWN;
    release_cycle  = txp_cycle + 1;
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && config_expect.size() == 0 && queued_expect.size() == 0 && u_mem.quiet();
  endfunction

  task automatic wait_idle(int limit = 200000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress after %0d cycles: %0d packets to send, %0d configuration and %0d queued completions outstanding",
                       limit, send_queue.size(), config_expect.size(), queued_expect.size()));
        $display("BENCH FAIL stalled");
        $finish;
      end
    end
  endtask

  task automatic wait_slices_on();
    int polls;
    polls = 0;
    while (power_known != POWER_ON) begin
      cfg_read(REG_STATUS);
      wait_idle();
      tick(20);
      polls++;
      if (polls > 60) begin
        fail("STATUS slices on never rose");
        $finish;
      end
    end
  endtask

  task automatic poll_status(int cycles, int every);
    for (int i = 0; i < cycles; i += every) begin
      if (send_queue.size() == 0) cfg_read(REG_STATUS);
      tick(every);
    end
  endtask

  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    foreach (expected_mem.lines[index]) begin
      if (u_mem.mem.read_line(index) != expected_mem.lines[index]) begin
        if (mismatches < 4) fail($sformatf("final memory line %h differs from the model", {index, 6'd0}));
        mismatches++;
      end
    end
    foreach (u_mem.mem.lines[index]) begin
      if (!expected_mem.lines.exists(index) && u_mem.mem.lines[index] != u_mem.mem.initial_line(index)) begin
        if (mismatches < 8) fail($sformatf("final memory line %h written, model has no write", {index, 6'd0}));
        mismatches++;
      end
    end
  endtask

  task automatic finish_run();
    wait_idle();
    tick(20);
    if (!idle()) fail("traffic after the last completion");
    if (u_mem.jobs.size() != 0) fail($sformatf("%0d descriptors never finished", u_mem.jobs.size()));
    check_memory();
    $display("cycles %0d, completions %0d", txp_cycle, completions_seen);
    if (txp_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", txp_errors);
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Test utilities
  // --------------------------------------------------------------------------

  task automatic wait_rail(rail_t state, int limit);
    int waited;
    waited = 0;
    while (u_pwr.rail != state) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rail never reached %s", state.name()));
        $finish;
      end
    end
  endtask

  task automatic wait_request(bit value, int limit);
    int waited;
    waited = 0;
    while (pwr_off_req != value) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pwr_off_req never became %0d", value));
        $finish;
      end
    end
  endtask

  task automatic wait_first_read(txp_job job, int limit);
    int waited;
    waited = 0;
    while (job.first_read_cycle < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s issued no read", job.name()));
        $finish;
      end
    end
  endtask

  function automatic int activity(ref longint cycles [$], input longint first, input longint last);
    int count;
    count = 0;
    foreach (cycles[i]) if (cycles[i] >= first && cycles[i] < last) count++;
    return count;
  endfunction

  // Steady state is taken from the first write of one tile to the first write
  // of a later one, which leaves out the pipeline fill and the drain of the
  // last tiles. Idle cycles are those of the same window with no R or W beat.
  task automatic report_rate(string figure, txp_job job, int first, int last, bit bounded);
    longint start;
    longint stop;
    int     cycles;
    if (!job.tile_first.exists(first) || !job.tile_first.exists(last)) begin
      fail($sformatf("%s: tiles %0d and %0d were not written", figure, first, last));
      return;
    end
    start  = job.tile_first[first];
    stop   = job.tile_first[last];
    cycles = int'((stop - start + (last - first) / 2) / (last - first));
    $display("FIGURE %s %0d", figure, cycles);
    $display("%s window cycles %0d to %0d: R idle cycles %0d, W idle cycles %0d", figure, start, stop,
             (stop - start) - activity(u_mem.r_cycles, start, stop),
             (stop - start) - activity(u_mem.w_cycles, start, stop));
    if (figure == "tile_cycles") begin
      $display("FIGURE power_from_ns %0d", longint'(real'(start) * period_ns));
      $display("FIGURE power_to_ns %0d", longint'(real'(stop) * period_ns));
    end
    if (bounded && cycles > 128) fail($sformatf("%s %0d, the tile rate is 128", figure, cycles));
  endtask

  function automatic bit [15:0] read_unit(bit [39:0] addr);
    bit [511:0] line;
    line = u_mem.mem.read_line(addr[39:6]);
    return line[addr[5:0]*8 +: 16];
  endfunction

  task automatic memory_settings(int stall, int read_min, int read_max, int write_min, int write_max);
    u_mem.ar_stall  = stall;
    u_mem.r_stall   = stall;
    u_mem.aw_stall  = stall;
    u_mem.w_stall   = stall;
    u_mem.b_stall   = stall;
    u_mem.read_min  = read_min;
    u_mem.read_max  = read_max;
    u_mem.write_min = write_min;
    u_mem.write_max = write_max;
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    txp_packet row_major;
    txp_packet blocked;
    txp_packet swizzled;
    watchdog_cycles = 20000;
    memory_settings(0, 20, 20, 6, 6);
    block_reset(8, 0);
    u_mem.log_activity = 1;
    describe(tensor(256, 512, 0, ROW_MAJOR, ROW_MAJOR), 3, -1, -1, row_major);
    describe(tensor(128, 512, 0, BLOCK_8X4, ROW_MAJOR), 3, -1, -1, blocked);
    describe(tensor(128, 512, 0, ROW_SWIZZLE, ROW_SWIZZLE), 3, -1, -1, swizzled);
    wait_idle();
    report_rate("tile_cycles", row_major.job, 8, 24, 0);
    report_rate("tile_cycles_blocked", blocked.job, 4, 12, 1);
    report_rate("tile_cycles_swizzled", swizzled.job, 4, 12, 1);
  endtask

  // --------------------------------------------------------------------------
  // Layouts
  // --------------------------------------------------------------------------

  task automatic test_layouts();
    watchdog_cycles = 30000;
    memory_settings(10, 8, 40, 2, 20);
    block_reset(8, 0);
    transfer(tensor(128, 128, 0, ROW_MAJOR, PAIR_ROWS));
    transfer(tensor(96, 128, 0, ROW_MAJOR, PAIR_LINES));
    transfer(tensor(128, 128, 0, BLOCK_8X4, ROW_MAJOR));
    transfer(tensor(128, 96, 0, BLOCK_16X16, ROW_MAJOR));
    transfer(tensor(128, 128, 0, BLOCK_16X16W, BLOCK_8X8));
    transfer(tensor(64, 192, 0, ROW_SWIZZLE, BLOCK_8X8T));
    transfer(tensor(64, 128, 0, COLUMN_32, COLUMN_16));
    transfer(tensor(128, 64, 0, QUAD_ROWS, ROW_SWIZZLE));
    transfer(tensor(64, 128, 0, BLOCK_32X32, BLOCK_32X64S));
    transfer(tensor(64, 64, 0, ROW_MAJOR, COLUMN_32));
    transfer(tensor(100, 70, 0, BLOCK_16X16, BLOCK_8X8, 1, 5));
    transfer(tensor(64, 64, 0, PAIR_ROWS, BLOCK_8X4));
    wait_idle();
  endtask

  task automatic test_fp32();
    watchdog_cycles = 30000;
    memory_settings(10, 8, 40, 2, 20);
    block_reset(8, 0);
    transfer(tensor(64, 64, 1, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(64, 64, 1, ROW_MAJOR, PAIR_ROWS));
    transfer(tensor(128, 64, 1, BLOCK_8X4, ROW_MAJOR));
    transfer(tensor(64, 48, 1, BLOCK_16X16, BLOCK_8X8));
    transfer(tensor(96, 32, 1, ROW_SWIZZLE, ROW_SWIZZLE));
    transfer(tensor(64, 32, 1, COLUMN_16, COLUMN_16));
    transfer(tensor(70, 40, 1, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(64, 64, 1, BLOCK_16X16W, BLOCK_32X64S));
    transfer(tensor(32, 96, 1, QUAD_ROWS, BLOCK_8X8T));
    transfer(tensor(40, 70, 1, BLOCK_32X32, PAIR_LINES, 2, 7));
    transfer(tensor(64, 64, 1, BLOCK_8X8, BLOCK_16X16W));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Edge tiles, rejected descriptors, packets and registers
  // --------------------------------------------------------------------------

  function automatic txp_desc_t with_src_layout(txp_desc_t d, txp_layout_t layout);
    d[191:128] = layout;
    return d;
  endfunction

  function automatic txp_desc_t with_dst_layout(txp_desc_t d, txp_layout_t layout);
    d[255:192] = layout;
    return d;
  endfunction

  task automatic test_edges();
    txp_desc_t   d;
    txp_desc_t   base;
    txp_layout_t pitch_192;
    bit [127:0]  noise;
    watchdog_cycles = 40000;
    memory_settings(5, 6, 30, 2, 12);
    block_reset(8, 0);
    wait_slices_on();

    // Registers
    cfg_read(REG_ID);
    cfg_write(REG_ID, 32'h0000_0001);
    cfg_read(REG_ID);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_read(REG_STATUS);
    cfg_read(REG_SCRATCH);
    cfg_write(REG_SCRATCH, 32'hA5C3_0F96);
    cfg_read(REG_SCRATCH);
    cfg_read(REG_AXI_ATTR);
    cfg_write(REG_AXI_ATTR, 32'hFFFF_FFFF);
    cfg_read(REG_AXI_ATTR);
    cfg_read(8'h04);
    cfg_read(8'h80);
    cfg_read(8'hFF);
    cfg_write(8'h04, 32'h0000_1234);
    cfg_write(8'hFF, 32'h0000_0001);
    noise = {64'hFEDC_BA98_7654_3210, 32'd0, 8'hA5, 24'd0};
    cfg_write(REG_SCRATCH, 32'h0F1E_2D3C, 1, noise);
    cfg_read(REG_SCRATCH, 1, noise);

    // Unknown opcodes and wrong lengths
    bad_opcode(8'h00);
    bad_opcode(8'h06);
    bad_opcode(8'h83);
    bad_opcode(8'hFF);
    bad_opcode(8'h07, 2);
    bad_opcode(8'h40, 3);
    bad_opcode(8'h85, 5);
    cfg_read(8'h80, 2);
    cfg_write(8'h00, 32'h1, 3);
    cfg_write(REG_SCRATCH, 32'hDEAD_BEEF, 2);
    cfg_read(REG_SCRATCH);
    cfg_read(REG_ID, 3);
    d = tensor(64, 64, 0, ROW_MAJOR, ROW_MAJOR);
    transfer(d, 1);
    transfer(d, 2);
    transfer(d, 4);
    power(OP_PWR_DOWN, 2);
    power(OP_PWR_UP, 3);
    cfg_read(REG_SCRATCH);
    wait_idle();

    // Edge tiles and empty halves
    transfer(tensor(100, 100, 0, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(70, 40, 1, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(32, 128, 0, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(80, 64, 0, ROW_MAJOR, PAIR_ROWS));
    transfer(tensor(20, 200, 0, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(1, 1, 0, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(1, 1, 1, ROW_MAJOR, ROW_MAJOR));
    transfer(tensor(65, 33, 0, BLOCK_8X4, BLOCK_8X8));
    transfer(tensor(33, 97, 1, BLOCK_16X16, ROW_SWIZZLE));
    transfer(tensor(64, 32, 0, ROW_MAJOR, ROW_MAJOR, 1));
    transfer(tensor(96, 65, 0, COLUMN_32, ROW_MAJOR));

    // Zero rows or columns
    base = tensor(64, 64, 0, ROW_MAJOR, ROW_MAJOR);
    d = base;
    d[95:80] = 0;
    transfer(d);
    d = base;
    d[111:96] = 0;
    transfer(d);
    transfer(tensor(16, 16, 0, ROW_MAJOR, ROW_MAJOR));

    // Rejected descriptors
    d = base;
    d[5] = 1;
    transfer(d);
    d = base;
    d[44] = 1;
    transfer(d);
    d = base;
    d[128 + 5] = 1;
    transfer(d);
    d = base;
    d[192 + 3] = 1;
    transfer(d);
    transfer(with_src_layout(base, make_layout(128, 6, 6, 5, 0)));
    transfer(with_src_layout(base, make_layout(128, 3, 2, 2, 0)));
    transfer(with_src_layout(base, make_layout(128, 0, 6, 5, 0)));
    transfer(with_src_layout(base, make_layout(128, 0, 0, 7, 0)));
    transfer(with_src_layout(base, make_layout(128, 0, 0, 4, 0)));
    transfer(with_dst_layout(base, make_layout(128, 7, 7, 6, 0)));
    transfer(with_dst_layout(base, make_layout(128, 2, 3, 2, 0)));
    transfer(tensor(64, 32, 1, COLUMN_32, ROW_MAJOR));
    transfer(tensor(64, 32, 1, ROW_MAJOR, COLUMN_32));
    d = base;
    d[113] = 1;
    transfer(d);
    d = base;
    d[127] = 1;
    transfer(d);
    d = base;
    d[128 + 34] = 1;
    transfer(d);
    d = base;
    d[255] = 1;
    transfer(d);
    transfer(tensor(16, 16, 1, ROW_MAJOR, ROW_MAJOR));
    wait_idle();

    // 192-byte pitch from a 4 KB boundary, so rows 21 and 85 start on the last line of a page
    pitch_192 = make_layout(192, 0, 0, 5, 0);
    next_region = (next_region + 40'hFFF) & ~40'hFFF;
    d = tensor(100, 96, 0, ROW_MAJOR, ROW_MAJOR);
    transfer(with_src_layout(d, pitch_192));
    next_region = (next_region + 40'hFFF) & ~40'hFFF;
    d = tensor(64, 48, 1, ROW_MAJOR, ROW_MAJOR);
    transfer(with_src_layout(d, pitch_192));
    next_region = (next_region + 40'hFFF) & ~40'hFFF;
    d = tensor(96, 100, 0, ROW_MAJOR, ROW_MAJOR);
    transfer(with_dst_layout(d, pitch_192));

    // Addresses wrap at 2^40
    d = make_desc(40'hFF_FFFF_F000, region(8192), 64, 64, 0, make_layout(128, 0, 0, 5, 0),
                  make_layout(128, 0, 0, 5, 0));
    transfer(d);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Block reset
  // --------------------------------------------------------------------------

  task automatic test_reset();
    txp_desc_t first;
    txp_desc_t second;
    txp_packet packet;
    int        delay;
    watchdog_cycles = 40000;
    memory_settings(20, 4, 40, 1, 24);
    cmd_gap   = 20;
    cpl_stall = 20;

    // Reset at its minimum length, with a beat offered as soon as it can be taken
    block_reset(8, 1);
    wait_idle();
    if (!probe_done) fail("no beat offered after the first reset");
    cfg_write(REG_SCRATCH, 32'h1357_9BDF ^ seed);
    cfg_write(REG_AXI_ATTR, 32'h0000_3A25);
    cfg_read(REG_SCRATCH);
    wait_idle();

    // Reset a random number of cycles into traffic
    first  = tensor(128, 192, 0, random_shape(0), random_shape(0), 0, rng.range(0, 63));
    second = random_tensor(100, 100);
    describe(first, 3, -1, -1, packet);
    transfer(second);
    wait_first_read(packet.job, 2000);
    delay = rng.range(0, 1500);
    $display("reset %0d cycles after the first read", delay);
    tick(delay);
    probe_done = 0;
    block_reset(8, 1);
    cfg_read(REG_SCRATCH);
    cfg_read(REG_AXI_ATTR);
    cfg_read(REG_STATUS);
    transfer(first);
    transfer(second);
    wait_idle();
    if (!probe_done) fail("no beat offered after the reset in traffic");

    // Reset inside a packet, of random length
    pause_after_header = 1;
    transfer(random_tensor(80, 80));
    while (beat_index == 0) @(posedge clk);
    tick(rng.range(0, 20));
    block_reset(rng.range(8, 24), 1);
    pause_after_header = 0;
    transfer(random_tensor(80, 80));
    wait_idle();

    // Reset again while the power-up sequence runs
    block_reset(8, 1);
    tick(rng.range(8, 250));
    block_reset(8, 1);
    transfer(random_tensor(64, 128));
    wait_idle();

    // Reset with completions held in the block
    cpl_hold = 1;
    cfg_read(REG_ID);
    cfg_read(REG_SCRATCH);
    transfer(random_tensor(64, 64));
    tick(rng.range(50, 600));
    block_reset(8, 1);
    cpl_hold = 0;
    wait_idle();

    // Full transform after the last reset
    transfer(tensor(128, 128, 0, random_shape(0), random_shape(0)));
    transfer(random_tensor(100, 100));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Power-down and power-up
  // --------------------------------------------------------------------------

  task automatic power_reset_case(string phase);
    $display("reset %s, rail %s, pwr_off_req %b, pwr_off_ack %b", phase, u_pwr.rail.name(), pwr_off_req,
             pwr_off_ack);
    block_reset(8, 0);
    transfer(random_tensor(64, 128));
    poll_status(360, 24);
    wait_idle();
  endtask

  task automatic test_power();
    txp_desc_t off;
    txp_desc_t empty;
    watchdog_cycles = 50000;
    memory_settings(10, 6, 30, 2, 16);
    block_reset(8, 0);
    wait_slices_on();

    // PWR_DOWN behind running descriptors, descriptors and configuration while off
    u_pwr.response  = 150;
    u_pwr.fall_time = 60;
    u_pwr.rise_time = 50;
    transfer(tensor(128, 256, 0, BLOCK_8X4, ROW_MAJOR));
    transfer(tensor(64, 128, 0, ROW_MAJOR, BLOCK_8X8));
    power(OP_PWR_DOWN);
    off = tensor(64, 64, 0, ROW_MAJOR, ROW_MAJOR);
    transfer(off);
    transfer(off);
    power(OP_PWR_DOWN);
    cfg_write(REG_SCRATCH, 32'h2468_ACE0);
    cfg_read(REG_SCRATCH);
    cfg_read(REG_STATUS);
    wait_idle();
    wait_rail(RAIL_OFF, 400);
    cfg_write(REG_SCRATCH, 32'h1111_2222);
    cfg_read(REG_SCRATCH);
    cfg_read(REG_STATUS);
    cfg_read(REG_ID);
    wait_idle(100);
    if (u_pwr.rail != RAIL_OFF) fail("configuration packets not answered while the rail was off");
    for (int i = 0; i < 70; i++) transfer(off);
    empty = off;
    empty[111:96] = 0;
    transfer(empty);
    empty = off;
    empty[5] = 1;
    transfer(empty);
    cfg_read(REG_STATUS);
    wait_idle();
    power(OP_PWR_UP);
    transfer(tensor(96, 128, 0, BLOCK_16X16, BLOCK_8X8));
    power(OP_PWR_UP);
    cfg_read(REG_STATUS);
    wait_idle();
    cfg_read(REG_STATUS);
    wait_idle();

    // Reset with the request up and no acknowledge yet
    u_pwr.response = 190;
    power(OP_PWR_DOWN);
    wait_request(1, 2000);
    tick(60);
    power_reset_case("before the acknowledge");

    // The same, with a manager that acknowledges the withdrawn request
    u_pwr.late_ack = 1;
    u_pwr.response = 180;
    power(OP_PWR_DOWN);
    wait_request(1, 2000);
    tick(100);
    power_reset_case("before a late acknowledge");
    wait_rail(RAIL_ON, 400);
    u_pwr.late_ack = 0;

    // Reset with the rail off
    u_pwr.response  = 30;
    u_pwr.fall_time = 40;
    power(OP_PWR_DOWN);
    wait_rail(RAIL_OFF, 1000);
    tick(30);
    power_reset_case("with the rail off");

    // Reset while the rail ramps down
    u_pwr.response  = 20;
    u_pwr.fall_time = 400;
    u_pwr.rise_time = 120;
    power(OP_PWR_DOWN);
    wait_rail(RAIL_FALLING, 1000);
    tick(50);
    power_reset_case("during ramp-down");

    // Reset while the rail ramps up with the acknowledge still 1
    u_pwr.fall_time = 40;
    u_pwr.rise_time = 200;
    power(OP_PWR_DOWN);
    wait_rail(RAIL_OFF, 1000);
    power(OP_PWR_UP);
    wait_rail(RAIL_RISING, 1000);
    tick(60);
    power_reset_case("during ramp-up");

    // Test mode holds the request low, and a reset returns to functional mode
    test_mode = 1;
    power(OP_PWR_DOWN);
    tick(400);
    if (u_pwr.ack_q) fail("pwr_off_ack raised while test_mode was 1");
    block_reset(8, 0);

    // A last cycle with the slowest manager
    u_pwr.response  = 200;
    u_pwr.rise_time = 100;
    power(OP_PWR_DOWN);
    power(OP_PWR_UP);
    transfer(tensor(64, 64, 1, ROW_SWIZZLE, BLOCK_8X8));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure on every interface
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    txp_desc_t d;
    watchdog_cycles = 60000;
    memory_settings(45, 1, 60, 1, 40);
    cmd_gap   = 40;
    cpl_stall = 50;
    block_reset(8, 0);
    for (int i = 0; i < 16; i++) begin
      if (rng.chance(30)) cfg_write(REG_SCRATCH, rng.next());
      if (rng.chance(30)) cfg_read(REG_SCRATCH);
      d = random_tensor(110, 110);
      if (rng.chance(15)) d[128 + rng.range(0, 5)] = 1;
      transfer(d);
    end
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Ordering between descriptors
  // --------------------------------------------------------------------------

  task automatic test_ordering();
    txp_desc_t forward;
    txp_desc_t back;
    txp_desc_t over;
    txp_desc_t again;
    txp_packet packet;
    int        mismatches;
    watchdog_cycles = 40000;
    memory_settings(15, 4, 50, 1, 90);
    cpl_stall = 30;
    block_reset(8, 0);

    // A to B, then B to C, so C holds A transposed twice
    forward = tensor(96, 160, 0, BLOCK_16X16, BLOCK_8X8);
    back    = make_desc(desc_dst_base(forward), region(layout_span(desc_src_layout(forward), 96)), 160, 96, 0,
                        desc_dst_layout(forward), desc_src_layout(forward));
    transfer(forward);
    transfer(back);
    wait_idle();
    mismatches = 0;
    for (int r = 0; r < 96; r++) begin
      for (int u = 0; u < 160; u++) begin
        if (read_unit(layout_addr(desc_src_base(forward), desc_src_layout(forward), r, u)) !=
            read_unit(layout_addr(desc_dst_base(back), desc_dst_layout(back), r, u))) mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("tensor transposed twice differs from the source in %0d units", mismatches));

    // B read, overwritten, and read again, back to back
    over  = make_desc(region(layout_span(desc_src_layout(forward), 96)), desc_dst_base(forward), 96, 160, 0,
                      desc_src_layout(forward), desc_dst_layout(forward));
    again = make_desc(desc_dst_base(forward), region(layout_span(desc_src_layout(forward), 96)), 160, 96, 0,
                      desc_dst_layout(forward), desc_src_layout(forward));
    transfer(back);
    transfer(over);
    transfer(again);
    transfer(tensor(64, 64, 1, ROW_MAJOR, ROW_SWIZZLE));
    over = make_desc(desc_dst_base(forward), desc_src_base(forward), 160, 96, 0, desc_dst_layout(forward),
                     desc_src_layout(forward));
    transfer(over);
    wait_idle();

    // AXI_ATTR written while a descriptor runs applies from the next one
    describe(tensor(128, 128, 0, ROW_MAJOR, BLOCK_8X8T), 3, -1, -1, packet);
    transfer(tensor(64, 32, 0, ROW_MAJOR, ROW_MAJOR));
    power(OP_PWR_UP);
    wait_first_read(packet.job, 2000);
    cfg_write(REG_AXI_ATTR, 32'h0000_2B1D);
    cfg_read(REG_STATUS);
    cfg_read(REG_AXI_ATTR);
    transfer(tensor(64, 128, 0, BLOCK_8X4, ROW_MAJOR));
    tick(10);
    cfg_read(REG_STATUS);
    wait_idle();
    if (packet.job.attr != 0) fail("running descriptor took the new AXI_ATTR");
  endtask

  // --------------------------------------------------------------------------
  // Full queues, held completions and error responses
  // --------------------------------------------------------------------------

  task automatic test_queue();
    txp_desc_t empty;
    txp_packet packet;
    int        accepted;
    watchdog_cycles = 40000;
    memory_settings(10, 4, 30, 2, 12);
    block_reset(8, 0);
    wait_slices_on();

    // Packets sent while completions are held
    cpl_hold = 1;
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0) cfg_write(REG_SCRATCH, 32'h5000_0000 + i);
      else cfg_read(REG_SCRATCH);
    end
    tick(300);
    accepted = config_expect.size();
    $display("%0d packets accepted with completions held", accepted);
    if (accepted == 0) fail("no packet accepted with cpl_ready held at 0");
    cpl_hold = 0;
    wait_idle();

    // Command queue full behind a long descriptor
    memory_settings(10, 40, 60, 2, 12);
    transfer(tensor(256, 256, 0, ROW_MAJOR, ROW_MAJOR));
    empty = tensor(64, 64, 0, ROW_MAJOR, ROW_MAJOR);
    empty[95:80] = 0;
    for (int i = 0; i < 80; i++) transfer(empty);
    cfg_read(REG_STATUS);
    wait_idle();
    if (!full_stall_seen) fail("cmd_ready never fell for a queued command with 63 outstanding");

    // Error responses
    memory_settings(10, 4, 30, 2, 12);
    describe(tensor(64, 128, 0, ROW_MAJOR, ROW_MAJOR), 3, 5, -1, packet);
    describe(tensor(64, 64, 0, BLOCK_8X4, ROW_MAJOR), 3, -1, 3, packet);
    transfer(tensor(64, 64, 0, ROW_MAJOR, ROW_MAJOR));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Power-on from an arbitrary state
  // --------------------------------------------------------------------------

  // Run with the simulator's random start (+verilator+rand+reset+2), as at
  // power-on of both rails. The power manager holds VDD_SW off through two
  // block resets and then acknowledges, so the slices come up from their
  // power-on state, and no assertion may fire on the way.
  task automatic test_poweron();
    watchdog_cycles = 20000;
    memory_settings(10, 4, 30, 2, 12);
    #(period_ns / 4.0);
    u_pwr.start_off();
    block_reset(8, 0);
    tick(rng.range(8, 250));
    block_reset(8, 0);
    tick(256 + rng.range(0, 40));
    cfg_read(REG_STATUS);
    wait_idle();
    u_pwr.hold_off = 0;
    wait_slices_on();
    transfer(random_tensor(64, 64));
    transfer(tensor(64, 64, 0, ROW_MAJOR, ROW_MAJOR));
    wait_idle();
  endtask

  initial begin
    rst_n        = 0;
    cmd_valid    = 0;
    cmd_data     = '0;
    cmd_last     = 0;
    cpl_ready    = 0;
    scan_en      = 0;
    test_mode    = 0;
    scan_in      = '0;
    beat_index   = 0;
    driver_flush = 0;
    cmd_gap      = 0;
    cpl_stall    = 0;
    cpl_hold     = 0;
    probe_armed  = 0;
    probe_done   = 0;
    pause_after_header = 0;
    next_tag     = 8'h10;
    next_serial  = 1;
    next_region  = 40'h01_0000_0000;
    since_release = -1;
    reset_sampled = 0;
    armed         = 0;
    req_before    = 0;
    cpl_held      = 0;
    full_stall_seen  = 0;
    completions_seen = 0;
    power_pending    = 0;
    last_queued_cycle = 0;
    watchdog_cycles  = 60000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng          = new(64'(seed) * 64'd7919 + 64'd17);
    expected_mem = new(64'(seed));
    u_mem.mem    = new(64'(seed));
    u_mem.rng    = new(64'(seed) + 64'd101);
    u_pwr.skew_ns = 0.37 * period_ns;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "layouts":  test_layouts();
      "fp32":     test_fp32();
      "edges":    test_edges();
      "reset":    test_reset();
      "power":    test_power();
      "poweron":  test_poweron();
      "stall":    test_backpressure();
      "ordering": test_ordering();
      "queue":    test_queue();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
