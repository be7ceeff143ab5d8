// Core register file

module rlp_core_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            crossing_rst_n,
  input  logic            answer_rst_n,
  input  logic            init_done,
  input  logic [3:0][8:0] free_count,
  input  logic [3:0]      bank_error,
  input  logic            ring_request_toggle,
  input  logic [2:0]      ring_request_address,
  input  logic            ring_request_write,
  input  logic [15:0]     ring_request_data,
  output logic            core_ack_toggle,
  output logic [15:0]     core_read_data,
  output logic            core_read_error,
  output logic            core_ready,
  output logic [15:0]     line_rate
);

  localparam logic [2:0] ADDRESS_LINE_RATE = 3'h0;
  localparam logic [2:0] ADDRESS_SCRATCH = 3'h1;

  logic        request_seen;
  logic        request_last;
  logic        request_pending;
  logic [2:0]  core_request_address;
  logic        core_request_write;
  logic [15:0] core_request_data;
  logic [15:0] scratch;
  logic [3:0]  bank_error_seen;
  logic [15:0] read_value;

  // Synchronize the request toggle
  rlp_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .data_in (ring_request_toggle),
    .data_out(request_seen)
  );

  // Capture the held request when its toggle arrives
  // The address, write flag and data have been stable since before the
  // toggle changed, so they are sampled without a synchronizer.
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_last <= 1'b0;
      request_pending <= 1'b0;
      core_request_address <= '0;
      core_request_write <= 1'b0;
      core_request_data <= '0;
    end else begin
      request_last <= request_seen;
      request_pending <= request_seen != request_last;
      if (request_seen != request_last) begin
        core_request_address <= ring_request_address;
        core_request_write <= ring_request_write;
        core_request_data <= ring_request_data;
      end
    end
  end

  // Repeat the bank errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_error_seen <= '0;
    end else begin
      bank_error_seen <= bank_error;
    end
  end

  // Select the read value
  always_comb begin
    case (core_request_address)
      3'h0: read_value = line_rate;
      3'h1: read_value = scratch;
      3'h2: read_value = {7'd0, free_count[0]};
      3'h3: read_value = {7'd0, free_count[1]};
      3'h4: read_value = {7'd0, free_count[2]};
      3'h5: read_value = {7'd0, free_count[3]};
      3'h6: read_value = {12'd0, bank_error_seen};
      default: read_value = '0;
    endcase
  end

  // Write the core registers
  // A write that arrives during initialization is refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_rate <= 16'd20480;
      scratch <= '0;
    end else if (request_pending && core_request_write && init_done) begin
      if (core_request_address == ADDRESS_LINE_RATE) begin
        line_rate <= core_request_data;
      end
      if (core_request_address == ADDRESS_SCRATCH) begin
        scratch <= core_request_data;
      end
    end
  end

  // Answer with held data and a toggle
  // The answer is cleared only once the ring side is in its crossing reset,
  // so a core reset never changes an answer that the ring side may still
  // take. A request is taken only outside the core reset, so the answer
  // holds through it.
  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      core_ack_toggle <= 1'b0;
      core_read_data <= '0;
      core_read_error <= 1'b0;
    end else if (request_pending) begin
      core_ack_toggle <= !core_ack_toggle;
      core_read_data <= init_done ? read_value : 16'd0;
      core_read_error <= !init_done;
    end
  end

  // Report readiness to the ring side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

endmodule
