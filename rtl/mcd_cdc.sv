// Control, command and counter crossings
module mcd_cdc (
  // Fabric side
  input  logic              clk_fabric,
  input  logic              ahb_hresetn,
  input  logic [10:0]       control_vlimit,
  input  logic [15:0]       control_timeout,
  input  logic              control_write,
  input  logic              command_flush,
  input  logic              command_clear,
  output logic [7:0][31:0]  shadow_counters,
  output logic [3:0]        error_events,
  output logic              idle_event,
  output logic              status_busy,
  output logic              status_core_reset,
  output logic              status_pending,

  // Core side
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              event_polygon,
  input  logic [10:0]       event_vertices,
  input  logic              event_batch,
  input  logic              event_count_error,
  input  logic              event_frame_error,
  input  logic              event_heads_error,
  input  logic              event_table_error,
  input  logic              event_trapezoid,
  input  logic              ingest_busy,
  input  logic              sweep_busy,
  output logic [10:0]       ctrl_vlimit,
  output logic [15:0]       ctrl_timeout,
  output logic              cmd_flush
);

  localparam logic [10:0] VLIMIT_RESET = 11'd512;
  localparam logic [15:0] TIMEOUT_RESET = 16'd256;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_ARM,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  // Fabric side state
  logic [2:0]        settle_count;
  logic              settle_done;
  logic              resend;
  logic              flush_pending;
  logic              clear_pending;
  logic              load_control;
  send_state_t       send_state;
  logic              control_request;
  logic [28:0]       control_hold;
  logic              snapshot_acknowledge;
  logic              snapshot_capture;
  logic              snapshot_primed;
  logic              idle_primed;
  logic              control_acknowledge_fabric;
  logic              snapshot_toggle_fabric;
  logic              core_reset_fabric;
  logic              busy_fabric;

  // Core side state
  logic              control_request_core;
  logic              snapshot_acknowledge_core;
  logic              control_acknowledge;
  logic              control_capture;
  logic              clear_counters;
  logic              polygon_event;
  logic [10:0]       vertices_event;
  logic [5:0]        count_events;
  logic [7:0][10:0]  increments;
  logic [7:0]        carry_pending;
  logic [7:0][31:0]  counters;
  logic [3:0]        error_pulses;
  logic [3:0]        error_seen;
  logic              snapshot_load;
  logic              snapshot_toggle;
  logic [7:0][31:0]  snapshot_counters;
  logic [3:0]        snapshot_errors;
  logic              core_busy;
  logic              core_work;
  logic              core_settled;
  logic              idle_pulse;
  logic              idle_seen;
  logic              snapshot_idle;

  // Synchronize core signals into the fabric domain
  mcd_sync #(
    .WIDTH (4)
  ) u_sync_fabric (
    .clk      (clk_fabric),
    .async_in ({core_busy, core_reset, snapshot_toggle, control_acknowledge}),
    .sync_out ({busy_fabric, core_reset_fabric, snapshot_toggle_fabric, control_acknowledge_fabric})
  );

  // Synchronize fabric signals into the core domain
  mcd_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk      (clk_core),
    .async_in ({snapshot_acknowledge, control_request}),
    .sync_out ({snapshot_acknowledge_core, control_request_core})
  );

  // Wait after the fabric reset
  // A request cut short by ahb_hresetn can still be taken by the core, and its answer needs
  // both synchronizers to come back. No handshake starts until that has settled.
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      settle_count <= '1;
    end else if (!settle_done) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign settle_done = settle_count == '0;

  // Load a control word once the last request is withdrawn
  assign load_control = ahb_hresetn
                     && settle_done
                     && send_state == SEND_IDLE
                     && !control_acknowledge_fabric
                     && !core_reset_fabric
                     && (resend || flush_pending || clear_pending);

  // Track what must still be sent
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      resend <= 1'b1;
    end else if (control_write || core_reset_fabric) begin
      resend <= 1'b1;
    end else if (load_control) begin
      resend <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      flush_pending <= 1'b0;
    end else if (command_flush) begin
      flush_pending <= 1'b1;
    end else if (load_control) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      clear_pending <= 1'b0;
    end else if (command_clear) begin
      clear_pending <= 1'b1;
    end else if (load_control) begin
      clear_pending <= 1'b0;
    end
  end

  // Hold the control word
  // This word has no reset, so that ahb_hresetn never changes it under a capture in the core.
  always_ff @(posedge clk_fabric) begin
    if (load_control) begin
      control_hold <= {clear_pending, flush_pending, control_timeout, control_vlimit};
    end
  end

  // Step the request and acknowledge handshake
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      send_state <= SEND_IDLE;
      control_request <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (load_control) begin
            send_state <= SEND_ARM;
          end
        end
        SEND_ARM: begin
          send_state <= SEND_REQUEST;
          control_request <= 1'b1;
        end
        SEND_REQUEST: begin
          if (control_acknowledge_fabric) begin
            send_state <= SEND_RELEASE;
            control_request <= 1'b0;
          end
        end
        default: begin
          if (!control_acknowledge_fabric) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Show the resend from the first cycle of a core reset
  // resend is loaded from the same synchronizer output one cycle later, so STATUS would show
  // CORE_RESET for one read with PENDING still clear.
  assign status_pending = core_reset_fabric || resend || flush_pending || clear_pending
                          || send_state != SEND_IDLE;

  // Take counter copies from the core
  assign snapshot_capture = ahb_hresetn
                         && settle_done
                         && snapshot_toggle_fabric != snapshot_acknowledge;

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_primed <= 1'b0;
      idle_primed <= 1'b0;
      shadow_counters <= '0;
      error_events <= '0;
      idle_event <= 1'b0;
    end else begin
      if (snapshot_capture) begin
        snapshot_acknowledge <= ~snapshot_acknowledge;
        snapshot_primed <= 1'b1;
        shadow_counters <= snapshot_counters;
      end
      // Skip the first copy after ahb_hresetn, whose errors came before the reset
      if (snapshot_capture && snapshot_primed) begin
        error_events <= snapshot_errors;
      end else begin
        error_events <= '0;
      end
      // Skip the idle notices of the first two copies after ahb_hresetn. A copy loaded before the
      // reset can wait through it, so the second copy can still hold work that ended before it.
      if (snapshot_capture && snapshot_primed) begin
        idle_primed <= 1'b1;
      end
      // Drop the idle notice of a copy taken while the core is seen in reset. Such a copy can be
      // an old one taken again, because the reset clears the toggle, and the reset is seen no
      // later than that toggle change, since both pass the same synchronizer one core cycle apart.
      idle_event <= snapshot_capture && idle_primed && !core_reset_fabric && snapshot_idle;
    end
  end

  assign status_busy = busy_fabric;
  assign status_core_reset = core_reset_fabric;

  // Acknowledge control words in the core
  // In a core reset the acknowledge may fall but not rise. A word taken just before the reset
  // then stays acknowledged and is never applied twice, and a word requested during the reset
  // waits for the core to leave it.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      control_acknowledge <= control_acknowledge && control_request_core;
    end else begin
      control_acknowledge <= control_request_core;
    end
  end

  assign control_capture = control_request_core && !control_acknowledge && !core_reset;

  // Apply the control word and its commands
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ctrl_vlimit <= VLIMIT_RESET;
      ctrl_timeout <= TIMEOUT_RESET;
    end else if (control_capture) begin
      ctrl_vlimit <= control_hold[10:0];
      ctrl_timeout <= control_hold[26:11];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cmd_flush <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      cmd_flush <= control_capture && control_hold[27];
      clear_counters <= control_capture && control_hold[28];
    end
  end

  // Register the event pulses
  // The pulses come from ingest and the sweep across the die, so they are registered here
  // before the 32-bit adders.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      polygon_event <= 1'b0;
      vertices_event <= '0;
      count_events <= '0;
    end else begin
      polygon_event <= event_polygon;
      vertices_event <= event_polygon ? event_vertices : 11'd0;
      count_events <= {event_table_error, event_heads_error, event_frame_error, event_count_error, event_batch, event_trapezoid};
    end
  end

  // Count events
  // Each counter adds in two halves of 16 bits, with the carry between them registered, to
  // keep the adders short. No copy is made while a carry is pending.
  assign error_pulses = count_events[5:2];
  assign increments[0] = 11'(polygon_event);
  assign increments[1] = vertices_event;
  assign increments[2] = 11'(count_events[0]);
  assign increments[3] = 11'(count_events[1]);
  assign increments[4] = 11'(count_events[2]);
  assign increments[5] = 11'(count_events[3]);
  assign increments[6] = 11'(count_events[4]);
  assign increments[7] = 11'(count_events[5]);

  always_ff @(posedge clk_core) begin
    if (core_reset || clear_counters) begin
      counters <= '0;
      carry_pending <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        {carry_pending[i], counters[i][15:0]} <= {1'b0, counters[i][15:0]} + 17'(increments[i]);
        counters[i][31:16] <= counters[i][31:16] + 16'(carry_pending[i]);
      end
    end
  end

  // Note errors since the last copy
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      error_seen <= '0;
    end else if (snapshot_load) begin
      error_seen <= error_pulses;
    end else begin
      error_seen <= error_seen | error_pulses;
    end
  end

  // Copy the counters for the fabric side
  assign snapshot_load = !core_reset
                      && snapshot_toggle == snapshot_acknowledge_core
                      && carry_pending == '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_toggle <= ~snapshot_toggle;
    end
  end

  // This copy has no reset, so that a core reset never changes it under a capture.
  always_ff @(posedge clk_core) begin
    if (snapshot_load) begin
      snapshot_counters <= counters;
      snapshot_errors <= error_seen;
      snapshot_idle <= idle_seen;
    end
  end

  // Register the busy state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= ingest_busy || sweep_busy;
    end
  end

  // Note the end of work
  // The channel counts as idle once busy has fallen and every event has reached the counters,
  // so the copy that carries the notice also carries the last counts and errors.
  assign core_settled = !core_busy
                     && !polygon_event
                     && count_events == '0
                     && carry_pending == '0;

  assign idle_pulse = core_work && core_settled;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_work <= 1'b0;
    end else if (core_busy) begin
      core_work <= 1'b1;
    end else if (idle_pulse) begin
      core_work <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      idle_seen <= 1'b0;
    end else if (snapshot_load) begin
      idle_seen <= idle_pulse;
    end else begin
      idle_seen <= idle_seen || idle_pulse;
    end
  end

endmodule
