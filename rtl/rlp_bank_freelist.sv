// Free list and owner table

module rlp_bank_freelist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        init_active,
  input  logic [7:0]  init_index,
  input  logic        claim_pop,
  input  logic [12:0] claim_qp,
  output logic        claim_ready,
  output logic        claim_empty,
  output logic [7:0]  claim_index,
  input  logic        check_request,
  input  logic [7:0]  check_index,
  input  logic [12:0] check_qp,
  input  logic        head_pop,
  output logic        release_checked,
  output logic        release_owner_ok,
  input  logic        release_issue,
  input  logic        release_valid,
  input  logic        release_push,
  input  logic [7:0]  release_index,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data
);

  typedef enum logic [3:0] {
    IDLE,
    CLAIM_READ_TOP,
    CLAIM_READ_OWNER,
    CLAIM_WRITE_OWNER,
    CHECK_READ,
    CHECK_DONE,
    PUSH_READ_OWNER,
    PUSH_CLEAR_OWNER,
    PUSH_READ_SLOT,
    PUSH_WRITE_SLOT
  } state_t;

  state_t      state;
  logic [8:0]  depth;
  logic [7:0]  top;
  logic [7:0]  claimed;
  logic [12:0] claimed_qp;
  logic        push_pending;
  logic [7:0]  push_index;
  logic        release_busy;
  logic [7:0]  slot;
  logic        check_start;

  // Each word holds a stack entry in bits 7:0, the owner QP of its limiter in 20:8 and a valid bit in 21
  assign slot = 8'(depth - 1'b1);

  assign claim_ready = (state == IDLE) && !push_pending && !release_busy;
  assign claim_empty = (depth == '0);
  assign claim_index = top;

  assign check_start = (state == IDLE) && !push_pending && !release_busy && !claim_pop
                    && check_request && !release_checked;

  // Drive the single RAM port
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = '0;
    ram_write_data = '0;
    if (init_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = init_index;
      ram_write_data = {24'd0, ~init_index};
    end else begin
      case (state)
        CLAIM_READ_TOP: begin
          ram_enable = (depth != '0);
          ram_address = slot;
        end
        CLAIM_READ_OWNER: begin
          ram_enable = 1'b1;
          ram_address = claimed;
        end
        CLAIM_WRITE_OWNER: begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = claimed;
          ram_write_data = {10'd0, 1'b1, claimed_qp, ram_read_data[7:0]};
        end
        CHECK_READ: begin
          ram_enable = 1'b1;
          ram_address = check_index;
        end
        PUSH_READ_OWNER: begin
          ram_enable = 1'b1;
          ram_address = push_index;
        end
        PUSH_CLEAR_OWNER: begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = push_index;
          ram_write_data = {24'd0, ram_read_data[7:0]};
        end
        PUSH_READ_SLOT: begin
          ram_enable = 1'b1;
          ram_address = slot;
        end
        PUSH_WRITE_SLOT: begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = slot;
          ram_write_data = {ram_read_data[31:8], top};
        end
        default: begin
          ram_enable = 1'b0;
        end
      endcase
    end
  end

  // Sequence pops, owner checks and pushes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= IDLE;
      depth            <= 9'd256;
      top              <= '0;
      claimed          <= '0;
      claimed_qp       <= '0;
      push_pending     <= 1'b0;
      push_index       <= '0;
      release_busy     <= 1'b0;
      release_checked  <= 1'b0;
      release_owner_ok <= 1'b0;
    end else begin
      if (release_issue) begin
        release_busy <= 1'b1;
      end
      if (release_valid) begin
        release_busy <= 1'b0;
        push_pending <= release_push;
        push_index   <= release_index;
      end
      if (head_pop) begin
        release_checked <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (claim_pop) begin
            state      <= CLAIM_READ_TOP;
            depth      <= depth - 1'b1;
            claimed    <= top;
            claimed_qp <= claim_qp;
          end else if (push_pending) begin
            state <= PUSH_READ_OWNER;
          end else if (check_start) begin
            state <= CHECK_READ;
          end
        end
        CLAIM_READ_TOP: begin
          state <= CLAIM_READ_OWNER;
        end
        CLAIM_READ_OWNER: begin
          if (depth != '0) begin
            top <= ram_read_data[7:0];
          end
          state <= CLAIM_WRITE_OWNER;
        end
        CLAIM_WRITE_OWNER: begin
          state <= IDLE;
        end
        CHECK_READ: begin
          state <= CHECK_DONE;
        end
        CHECK_DONE: begin
          release_checked  <= 1'b1;
          release_owner_ok <= ram_read_data[21] && (ram_read_data[20:8] == check_qp);
          state            <= IDLE;
        end
        PUSH_READ_OWNER: begin
          state <= PUSH_CLEAR_OWNER;
        end
        PUSH_CLEAR_OWNER: begin
          if (depth == '0) begin
            top          <= push_index;
            depth        <= 9'd1;
            push_pending <= 1'b0;
            state        <= IDLE;
          end else begin
            state <= PUSH_READ_SLOT;
          end
        end
        PUSH_READ_SLOT: begin
          state <= PUSH_WRITE_SLOT;
        end
        PUSH_WRITE_SLOT: begin
          top          <= push_index;
          depth        <= depth + 1'b1;
          push_pending <= 1'b0;
          state        <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
