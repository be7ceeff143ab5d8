// Register ring unit

module rlp_ring_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,
  input  logic        pll_control_rst_n,
  input  logic        lock,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_request_toggle,
  output logic [2:0]  ring_request_address,
  output logic        ring_request_write,
  output logic [15:0] ring_request_data,
  input  logic        core_ack_toggle,
  input  logic [15:0] core_read_data,
  input  logic        core_read_error,
  input  logic        core_ready,
  input  logic [15:0] claims_gray,
  input  logic [15:0] releases_gray,
  input  logic [15:0] claim_fails_gray,
  input  logic [15:0] verdicts_gray,
  output logic [3:0]  cfg_div,
  output logic        cfg_enable
);

  typedef enum logic [2:0] {
    RECEIVE_COMMAND,
    RECEIVE_HIGH,
    RECEIVE_LOW,
    ACCESS,
    WAIT_CORE,
    SEND_HEADER,
    SEND_HIGH,
    SEND_LOW
  } state_t;

  state_t      state;
  logic        in_ready;
  logic        take_in;
  logic        take_out;
  logic        command_write;
  logic [6:0]  command_address;
  logic [15:0] command_data;
  logic        response_error;
  logic [15:0] response_data;
  logic [15:0] scratch;
  logic        ack_seen;
  logic        ack_last;
  logic        request_sent;
  logic        core_ready_seen;
  logic        core_available;

  logic [15:0] claims_sync;
  logic [15:0] releases_sync;
  logic [15:0] claim_fails_sync;
  logic [15:0] verdicts_sync;
  logic [15:0] claims_received;
  logic [15:0] releases_received;
  logic [15:0] claim_fails_received;
  logic [15:0] verdicts_received;
  logic [15:0] counter_gray;

  logic        is_ring_register;
  logic        is_core_register;
  logic        is_counter;
  logic        is_read_only;
  logic        access_error;
  logic [15:0] ring_read_value;

  // Synchronize the core's answer, readiness and counters
  rlp_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (core_ack_toggle),
    .data_out(ack_seen)
  );

  rlp_sync #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (core_ready),
    .data_out(core_ready_seen)
  );

  rlp_sync #(
    .WIDTH(16)
  ) u_claims_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (claims_gray),
    .data_out(claims_sync)
  );

  rlp_sync #(
    .WIDTH(16)
  ) u_releases_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (releases_gray),
    .data_out(releases_sync)
  );

  rlp_sync #(
    .WIDTH(16)
  ) u_claim_fails_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (claim_fails_gray),
    .data_out(claim_fails_sync)
  );

  rlp_sync #(
    .WIDTH(16)
  ) u_verdicts_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (verdicts_gray),
    .data_out(verdicts_sync)
  );

  // Receive the counters in Gray code
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      claims_received <= '0;
      releases_received <= '0;
      claim_fails_received <= '0;
      verdicts_received <= '0;
    end else begin
      claims_received <= claims_sync;
      releases_received <= releases_sync;
      claim_fails_received <= claim_fails_sync;
      verdicts_received <= verdicts_sync;
    end
  end

  // Treat a core reset, an unlocked PLL or initialization as unavailable
  assign core_available = crossing_rst_n && core_ready_seen;

  // Classify the address
  always_comb begin
    is_ring_register = command_address <= 7'h03;
    is_core_register = command_address >= 7'h10 && command_address <= 7'h16;
    is_counter = command_address >= 7'h20 && command_address <= 7'h23;
    is_read_only = command_address == 7'h00 || command_address == 7'h02 || (command_address >= 7'h12 && command_address <= 7'h16) || is_counter;
    access_error = !(is_ring_register || is_core_register || is_counter) || (command_write && is_read_only) || ((is_core_register || is_counter) && !core_available);
  end

  // Read the ring registers and counters
  always_comb begin
    case (command_address[1:0])
      2'd0: counter_gray = claims_received;
      2'd1: counter_gray = releases_received;
      2'd2: counter_gray = claim_fails_received;
      default: counter_gray = verdicts_received;
    endcase
    case (command_address[1:0])
      2'd0: ring_read_value = 16'h524C;
      2'd1: ring_read_value = {11'd0, cfg_enable, cfg_div};
      2'd2: ring_read_value = {14'd0, core_available, lock};
      default: ring_read_value = scratch;
    endcase
    if (is_counter) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        ring_read_value[bit_index] = ^(counter_gray >> bit_index);
      end
    end
  end

  // Handle one frame at a time
  assign take_in = ring_in_valid && ring_in_ready;
  assign take_out = ring_out_valid && ring_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE_COMMAND;
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      case (state)
        RECEIVE_COMMAND: begin
          if (take_in) begin
            command_write <= ring_in_data[7];
            command_address <= ring_in_data[6:0];
            state <= ring_in_data[7] ? RECEIVE_HIGH : ACCESS;
          end
        end
        RECEIVE_HIGH: begin
          if (take_in) begin
            command_data[15:8] <= ring_in_data;
            state <= RECEIVE_LOW;
          end
        end
        RECEIVE_LOW: begin
          if (take_in) begin
            command_data[7:0] <= ring_in_data;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          response_error <= access_error;
          response_data <= '0;
          if (access_error) begin
            state <= SEND_HEADER;
          end else if (is_core_register) begin
            state <= WAIT_CORE;
          end else begin
            if (!command_write) begin
              response_data <= ring_read_value;
            end
            state <= SEND_HEADER;
          end
        end
        WAIT_CORE: begin
          if (!core_available) begin
            response_error <= 1'b1;
            response_data <= '0;
            state <= SEND_HEADER;
          end else if (ack_seen != ack_last) begin
            response_error <= core_read_error;
            response_data <= (command_write || core_read_error) ? 16'd0 : core_read_data;
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (take_out) begin
            state <= command_write ? RECEIVE_COMMAND : SEND_HIGH;
          end
        end
        SEND_HIGH: begin
          if (take_out) begin
            state <= SEND_LOW;
          end
        end
        default: begin
          if (take_out) begin
            state <= RECEIVE_COMMAND;
          end
        end
      endcase
    end
  end

  // Drive the ports from registers
  // Ready is also held low by the ring reset, so nothing is taken in the
  // cycle in which the reset first reaches the registers.
  assign ring_in_ready = in_ready && rst_n && settled;

  // Wait for the core status to pass its synchronizers after a reset
  // The lock and core-ready synchronizers restart with the ring reset, so an
  // access taken at once would see the core as unavailable for four cycles.
  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled <= settle_count == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      case (state)
        RECEIVE_COMMAND: begin
          in_ready <= !(take_in && !ring_in_data[7]);
        end
        RECEIVE_HIGH: begin
          in_ready <= 1'b1;
        end
        RECEIVE_LOW: begin
          in_ready <= !take_in;
        end
        ACCESS: begin
          ring_out_valid <= !is_core_register || access_error;
          ring_out_data <= {access_error, command_address};
        end
        WAIT_CORE: begin
          ring_out_valid <= !core_available || ack_seen != ack_last;
          ring_out_data <= {!core_available || core_read_error, command_address};
        end
        SEND_HEADER: begin
          ring_out_valid <= !take_out || !command_write;
          ring_out_data <= take_out ? response_data[15:8] : ring_out_data;
          in_ready <= take_out && command_write;
        end
        SEND_HIGH: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= take_out ? response_data[7:0] : ring_out_data;
        end
        default: begin
          ring_out_valid <= !take_out;
          in_ready <= take_out;
        end
      endcase
    end
  end

  // Send core register requests with held data and a toggle
  // The data is loaded a cycle before the toggle changes, so it is stable
  // whenever the core sees the new toggle.
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      ring_request_toggle <= 1'b0;
      ring_request_address <= '0;
      ring_request_write <= 1'b0;
      ring_request_data <= '0;
      request_sent <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      if (state == ACCESS) begin
        ring_request_address <= command_address[2:0];
        ring_request_write <= command_write;
        ring_request_data <= command_data;
      end
      if (state == WAIT_CORE && !request_sent) begin
        ring_request_toggle <= !ring_request_toggle;
      end
      request_sent <= state == WAIT_CORE;
      ack_last <= ack_seen;
    end
  end

  // Keep the scratch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (state == ACCESS && command_write && command_address == 7'h03) begin
      scratch <= command_data;
    end
  end

  // Keep the PLL settings
  // The PLL settings are reset by the core reset pin alone, so a ring
  // reset never stops the core clock.
  always_ff @(posedge clk) begin
    if (!pll_control_rst_n) begin
      cfg_div <= 4'd8;
      cfg_enable <= 1'b1;
    end else if (rst_n && state == ACCESS && command_write && command_address == 7'h01) begin
      cfg_div <= command_data[3:0];
      cfg_enable <= command_data[4];
    end
  end

endmodule
