// Pin monitors, bridge and PHY stand-ins

logic monitors_on = 1'b0;
realtime reset_release = 0.0;

always @(negedge core_rst) begin
  monitors_on = 1'b1;
  reset_release = $realtime;
end

// QSPI output enable: all four bits equal, and only in the read data phase
logic previous_oe = 1'b0;
always @(qspi_io_out or qspi_io_oe) begin
  if (monitors_on) begin
    if (qspi_io_oe !== {4{qspi_io_oe[0]}} || (^(qspi_io_oe)) === 1'bx)
      check(1'b0, $sformatf("qspi_io_oe is %b", qspi_io_oe));
    else if (qspi_io_oe[0] && !oe_allowed)
      check(1'b0, "IO driven outside the read data phase");
    else if (in_frame && frame_reading && (qspi_io_oe[0] || previous_oe)
             && ($realtime - last_fall < OUTPUT_HOLD - 0.01 || $realtime - last_fall > OUTPUT_VALID + 0.01))
      check(1'b0, $sformatf("IO changed %0.1f ns after the falling SCLK edge", $realtime - last_fall));
  end
  previous_oe = qspi_io_oe[0];
end

always @(negedge oe_allowed) begin
  if (monitors_on && qspi_io_oe !== 4'h0)
    check(1'b0, "IO still driven 30.5 ns after CS# rose");
end

// Soft resets and PHY resets change only on a write of their register
always @(reset_port or reset_lookup or reset_sram) begin
  if (monitors_on && !core_rst && $realtime > reset_release + 1.0) begin
    if ({reset_sram, reset_lookup, reset_port} !== m_resets)
      check(1'b0, $sformatf("reset outputs changed to %b, CONTROL holds %b",
                            {reset_sram, reset_lookup, reset_port}, m_resets));
    else if ($realtime > control_window_end)
      check(1'b0, "reset outputs changed later than four core cycles after the write");
  end
end

always @(phy_reset) begin
  if (monitors_on && !core_rst && $realtime > reset_release + 1.0) begin
    if (phy_reset !== m_phy_control)
      check(1'b0, $sformatf("phy_reset changed to %b, PHY_CONTROL holds %b", phy_reset, m_phy_control));
    else if ($realtime > phy_window_end)
      check(1'b0, "phy_reset changed later than four core cycles after the write");
  end
end

// One-cycle pulses only inside the window of a CONTROL write
always @(posedge core_clk) begin
  if (enforce_enable === 1'b1 || enforce_disable === 1'b1 || fault_clear === 1'b1) begin
    if (enforce_enable === 1'b1) enable_pulses++;
    if (enforce_disable === 1'b1) disable_pulses++;
    if (fault_clear === 1'b1) clear_pulses++;
    if (monitors_on && !core_rst && $realtime > control_window_end + CORE_PERIOD)
      check(1'b0, "CONTROL pulse outside the window of a CONTROL write");
  end
end

always @(enforce_enable or enforce_disable or fault_clear or watchdog_lapsed or host_irq_n or operation_valid
         or completion_ready) begin
  if (monitors_on && !core_rst
      && (^{enforce_enable, enforce_disable, fault_clear, watchdog_lapsed, host_irq_n, operation_valid,
            completion_ready}) === 1'bx)
    check(1'b0, $sformatf("unknown control output: enable %b disable %b clear %b lapsed %b irq_n %b valid %b ready %b",
                          enforce_enable, enforce_disable, fault_clear, watchdog_lapsed, host_irq_n, operation_valid,
                          completion_ready));
end

// Events counted by the statistics that the stand-ins see
always @(posedge bypass) begin
  if (monitors_on && !core_rst)
    m_stat[64]++;
end

always @(fault_cause) begin
  if ((fault_cause & 5'b10111) != 5'b0)
    m_rebuild_needed = 1'b1;
end

// Watchdog against its period
// A lapse may come no earlier than the period after the restart, and a restart ends it within the
// time a write takes effect. A poll every 250 ns checks that it came within a microsecond more.
realtime watchdog_lapse_time;
always @(watchdog_lapsed) begin
  if (monitors_on && !core_rst) begin
    if (watchdog_lapsed === 1'b1) begin
      m_stat[65]++;
      watchdog_lapse_time = $realtime;
      if (m_watchdog_period == 24'd0)
        check(1'b0, "watchdog lapsed with a period of zero");
      else if ($realtime < watchdog_restart + real'(m_watchdog_period) * MICROSECOND && $realtime > watchdog_grace)
        check(1'b0, $sformatf("watchdog lapsed %0.1f ns after its restart, period %0d us",
                              $realtime - watchdog_restart, m_watchdog_period));
      else
        check(1'b1, "");
      watchdog_seen = $realtime > watchdog_grace;
    end else if ($realtime > watchdog_grace) begin
      check(1'b0, "watchdog_lapsed fell without a restart");
    end
  end
end

always begin
  #250;
  if (monitors_on && !core_rst && $realtime > watchdog_grace && m_watchdog_period != 24'd0 && !watchdog_seen
      && $realtime > watchdog_restart + real'(m_watchdog_period) * MICROSECOND + MICROSECOND + WRITE_EFFECT
                     + CORE_PERIOD) begin
    check(1'b0, $sformatf("watchdog not lapsed %0.1f ns after its restart, period %0d us",
                          $realtime - watchdog_restart, m_watchdog_period));
    watchdog_seen = 1'b1;
  end
end

// Lookup-side stand-in on the operation and completion handshakes
logic bridge_accept = 1'b1;
int bridge_latency = 12;
logic bridge_hold = 1'b0;
int bridge_release = 0;
logic bridge_override = 1'b0;
logic [3:0] bridge_status = 4'd0;
logic [23:0] bridge_detail = 24'h000005;
logic bridge_holding = 1'b0;
operation_t bridge_op;
int bridge_countdown = 0;
int bridge_waited = 0;
int bridge_taken = 0;
logic stray_request = 1'b0;
logic previous_waiting = 1'b0;

function automatic logic [3:0] bridge_code(input operation_t op);
  case (op.opcode)
    OP_INSERT: return ST_INSERTED;
    OP_DELETE: return ST_DELETED;
    OP_REBUILD: return ST_REBUILT;
    default: return ST_CLEARED;
  endcase
endfunction

// Handshake rules, checked between clock edges
operation_t previous_operation;
always @(negedge core_clk) begin
  if (monitors_on && !core_rst) begin
    if (completion_ready === 1'b1 && !bridge_holding)
      check(1'b0, "completion_ready high while no operation is busy");
    if (operation_valid === 1'b1 && bridge_holding)
      check(1'b0, "operation_valid high while an operation is busy");
    if (operation_valid === 1'b1 && m_statuses.size() >= STATUS_DEPTH)
      check(1'b0, "operation_valid high while the status FIFO is full");
    if (previous_waiting && (operation_valid !== 1'b1 || operation !== previous_operation))
      check(1'b0, "operation withdrawn or changed before operation_ready");
  end
  previous_waiting = operation_valid === 1'b1 && !operation_ready;
  previous_operation = operation;
end

always @(posedge core_clk) begin
  operation_t expected;
  completion_t entry;
  if (core_rst) begin
    operation_ready <= 1'b0;
    completion_valid <= 1'b0;
    bridge_holding = 1'b0;
  end else if (operation_valid === 1'b1 || bridge_holding || stray_request || completion_valid
               || operation_ready != bridge_accept) begin
    // Take an operation
    if (operation_valid === 1'b1 && operation_ready) begin
      model_settle();
      if (m_commands.size() == 0) begin
        check(1'b0, $sformatf("operation handed over that was never queued: opcode %0d tag 0x%04h",
                              operation.opcode, operation.host_tag));
      end else begin
        expected = operation_t'(m_commands.pop_front());
        check(operation === expected,
              $sformatf("operation opcode %0d key 0x%017h ttl %0d tag 0x%04h, expected opcode %0d key 0x%017h ttl %0d tag 0x%04h",
                        operation.opcode, operation.key, operation.ttl, operation.host_tag,
                        expected.opcode, expected.key, expected.ttl, expected.host_tag));
      end
      bridge_op = operation;
      bridge_holding = 1'b1;
      bridge_countdown = bridge_latency;
      bridge_taken++;
      m_busy = 1'b1;
    end

    // Return a completion
    if (completion_valid && completion_ready === 1'b1) begin
      if (bridge_holding) begin
        model_push_completion(completion);
        if ((completion.status == ST_REBUILT || completion.status == ST_CLEARED)
            && (fault_cause & 5'b10111) == 5'b0)
          m_rebuild_needed = 1'b0;
        m_busy = 1'b0;
        bridge_holding = 1'b0;
        if (bridge_release > 0)
          bridge_release--;
        model_settle();
      end
      bridge_waited = 0;
    end else if (completion_valid && bridge_holding) begin
      bridge_waited++;
      if (bridge_waited == 4)
        check(1'b0, "completion not taken within three cycles while an operation is busy");
    end

    // Drive the next cycle
    operation_ready <= bridge_accept && !bridge_holding;
    if (bridge_holding && !(completion_valid && completion_ready === 1'b1)) begin
      if (bridge_countdown > 0) begin
        bridge_countdown--;
        completion_valid <= 1'b0;
      end else if (!bridge_hold || bridge_release > 0) begin
        entry.host_tag = bridge_op.host_tag;
        entry.status = bridge_override ? bridge_status : bridge_code(bridge_op);
        entry.detail = (entry.status == ST_REBUILT) ? bridge_detail : 24'd0;
        completion <= entry;
        completion_valid <= 1'b1;
      end
    end else if (stray_request) begin
      entry.host_tag = 16'hDEAD;
      entry.status = ST_INSERTED;
      entry.detail = 24'h123456;
      completion <= entry;
      completion_valid <= 1'b1;
    end else begin
      completion_valid <= 1'b0;
    end
  end
end

// PHY stand-in on MDC and MDIO
logic [31:0] m_mdio_expect [$];
int mdio_ones = 0;
int mdio_state = 0;
int mdio_index = 0;
int mdio_preamble = 0;
logic [29:0] mdio_bits;
logic [29:0] mdio_driven;
realtime mdc_previous_rise = -1.0;
realtime mdio_frame_end = -1.0;
int mdio_frames = 0;
logic [15:0] phy_data_salt = 16'h0000;

function automatic logic [15:0] phy_register(input logic [4:0] phy, input logic [4:0] register);
  return {phy, register, 6'b101101} ^ phy_data_salt;
endfunction

task automatic mdio_model_command(input logic [31:0] data, input realtime now);
  if (!m_mdio_busy) begin
    m_mdio_expect.push_back(data);
    m_mdio_busy = 1'b1;
  end
endtask

always @(mdio_oe or phy_drive) begin
  if (monitors_on && mdio_oe === 1'b1 && phy_drive)
    check(1'b0, "MDIO driven by the device and the PHY at once");
end

// The device may change MDIO only while MDC is low
always @(mdio_out or mdio_oe) begin
  #0.1;
  if (monitors_on && !core_rst && mdc === 1'b1 && mdio_state != 0)
    check(1'b0, "MDIO changed while MDC was high");
end

always @(posedge mdc) begin
  logic [31:0] command;
  logic [15:0] phy_value;
  logic reading;
  if (monitors_on && !core_rst) begin
    if (mdio_state != 0 && $realtime - mdc_previous_rise != 64.0 * CORE_PERIOD)
      check(1'b0, $sformatf("MDC period %0.1f ns in a frame", $realtime - mdc_previous_rise));
    case (mdio_state)
      0: begin
        if (mdio_oe === 1'b1 && mdio_line === 1'b1) begin
          mdio_ones++;
        end else if (mdio_oe === 1'b1 && mdio_line === 1'b0 && mdio_ones >= 32) begin
          mdio_preamble = mdio_ones;
          mdio_state = 1;
        end else begin
          mdio_ones = 0;
        end
      end
      1: begin
        if (mdio_oe !== 1'b1 || mdio_line !== 1'b1)
          check(1'b0, "MDIO start bits are not 01");
        mdio_state = 2;
        mdio_index = 0;
      end
      default: begin
        mdio_bits[29 - mdio_index] = mdio_line;
        mdio_driven[29 - mdio_index] = mdio_oe === 1'b1;
        reading = mdio_bits[29:28] == 2'b10;
        phy_value = phy_register(mdio_bits[27:23], mdio_bits[22:18]);
        if (reading && mdio_index == 12) begin
          phy_bit <= #10 1'b0;
          phy_drive <= #10 1'b1;
        end else if (reading && mdio_index >= 13 && mdio_index <= 28) begin
          phy_bit <= #10 phy_value[28 - mdio_index];
        end else if (reading && mdio_index == 29) begin
          phy_drive <= #10 1'b0;
          phy_bit <= #10 1'b1;
        end
        mdio_index++;
        if (mdio_index == 30) begin
          mdio_state = 0;
          mdio_ones = 0;
          mdio_frames++;
          mdio_frame_end = $realtime;
          if (m_mdio_expect.size() == 0) begin
            check(1'b0, "MDIO frame sent without a write of MDIO_COMMAND");
          end else begin
            command = m_mdio_expect.pop_front();
            check_value("MDIO op, PHY and register", mdio_bits[29:18], command[27:16]);
            if (reading) begin
              check_value("MDIO bits driven in a read", mdio_driven, {12'hFFF, 18'h0});
              check_value("MDIO read data", mdio_bits[15:0], phy_value);
              m_mdio_data = phy_value;
            end else begin
              check_value("MDIO bits driven in a write", mdio_driven, 30'h3FFF_FFFF);
              check_value("MDIO turnaround of a write", mdio_bits[17:16], 2'b10);
              check_value("MDIO write data", mdio_bits[15:0], command[15:0]);
            end
            check_value("MDIO preamble ones", 32'(mdio_preamble), 32'd32);
          end
          m_mdio_busy = 1'b0;
        end
      end
    endcase
  end
  mdc_previous_rise = $realtime;
end
