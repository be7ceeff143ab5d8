// Reset control

module rlp_reset_control (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic lock,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_crossing_reset_n,
  output logic ring_reset_n,
  output logic ring_crossing_reset_n,
  output logic ring_crossing_core_reset_n,
  output logic pll_control_reset_n,
  output logic lock_ring
);

  logic core_pin_core_n;
  logic ring_pin_core_n;
  logic core_pin_ring_n;
  logic core_locked_rst_n;
  logic lock_held_ring_n;

  // Qualify the core reset with lock
  // Lock low must reset the core without a clock edge, because the PLL may
  // have stopped clk_core. Test mode forces the qualifier, so a tester without
  // a reference clock can still leave reset.
  assign core_locked_rst_n = core_rst_n & (lock | test_mode);

  // Synchronize each reset into both domains
  rlp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (core_locked_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_pin_core_n)
  );

  rlp_reset_sync u_ring_reset_core_sync (
    .clk       (clk_core),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_pin_core_n)
  );

  rlp_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_reset_n)
  );

  rlp_reset_sync u_core_reset_ring_sync (
    .clk       (clk_ring),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_pin_ring_n)
  );

  // Hold the ring half of each crossing on any lock low
  // Lock low resets the core at once, however short, so the ring side must
  // see it too. A plain synchronizer can miss a pulse shorter than a ring
  // cycle, so lock asserts a reset synchronizer here as well.
  rlp_reset_sync u_lock_reset_ring_sync (
    .clk       (clk_ring),
    .rst_n     (lock),
    .test_mode (test_mode),
    .rst_n_sync(lock_held_ring_n)
  );

  // Synchronize the PLL lock into the ring domain
  rlp_sync #(
    .WIDTH(1)
  ) u_lock_ring_sync (
    .clk     (clk_ring),
    .rst_n   (ring_reset_n),
    .data_in (lock),
    .data_out(lock_ring)
  );

  // Hold the core in reset until lock
  assign core_reset_n = core_pin_core_n;

  // Clear the core half of the ring-to-core request on either reset
  // It is also held while the ring side's crossing reset is seen here, so it
  // takes no request until the ring side has cleared its toggle. A lock drop
  // of a few ns can end the core reset before that, and a request taken in
  // between meets the initialization, which refuses it.
  assign core_crossing_reset_n = core_reset_n & ring_pin_core_n & ring_crossing_core_reset_n;

  // Clear the ring half of each crossing on either reset
  // Lock low counts as a core reset on the ring side.
  assign ring_crossing_reset_n = ring_reset_n & core_pin_ring_n & (lock_held_ring_n | test_mode);

  // Bring the ring half's crossing reset back into the core domain
  // It clears the core's sources of the core-to-ring crossings (the register
  // answer and the Gray counters) only once the ring side is in its own
  // crossing reset, so a reset of either domain never changes a value that
  // the ring side may still take.
  rlp_reset_sync u_ring_crossing_reset_core_sync (
    .clk       (clk_core),
    .rst_n     (ring_crossing_reset_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_crossing_core_reset_n)
  );

  // Reset the PLL settings from the core reset pin alone
  // Neither a ring reset nor a relock may change the PLL settings.
  assign pll_control_reset_n = core_pin_ring_n;

endmodule
