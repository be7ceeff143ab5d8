// QP-to-limiter map

module rlp_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,
  input  logic        query_read,
  input  logic        query_macro,
  input  logic [10:0] query_address,
  output logic [37:0] query_word,
  input  logic        event_read,
  input  logic        event_macro,
  input  logic [10:0] event_address,
  output logic [37:0] event_word,
  input  logic        write_valid,
  input  logic        write_macro,
  input  logic [10:0] write_address,
  input  logic [37:0] write_data
);

  logic        init_active;
  logic [10:0] init_address;
  logic        copy_valid;
  logic        copy_macro;
  logic [10:0] copy_address;
  logic [37:0] copy_data;
  logic        query_redirected;
  logic        query_macro_read;
  logic        event_macro_read;

  logic [1:0]       query_chip_enable;
  logic [1:0]       query_write_enable;
  logic [1:0][10:0] query_ram_address;
  logic [1:0][38:0] query_ram_write_data;
  logic [1:0][38:0] query_ram_read_data;
  logic [1:0]       event_chip_enable;
  logic [1:0]       event_write_enable;
  logic [1:0][10:0] event_ram_address;
  logic [1:0][38:0] event_ram_write_data;
  logic [1:0][38:0] event_ram_read_data;
  logic [1:0]       copy_write;
  logic [1:0]       event_write;
  logic [1:0]       redirect;

  // Clear all four macros after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 11'd1;
      if (init_address == 11'd2047) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Copy each event-copy write into the query copy one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_macro <= 1'b0;
      copy_address <= '0;
      copy_data <= '0;
    end else begin
      copy_valid <= write_valid;
      copy_macro <= write_macro;
      copy_address <= write_address;
      copy_data <= write_data;
    end
  end

  // Steer the ports of each macro pair
  // A query on the macro whose query copy is being written reads the
  // event copy instead. The event unit leaves that macro free in that
  // cycle, so the query never waits.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      copy_write[macro] = copy_valid && copy_macro == 1'(macro);
      event_write[macro] = write_valid && write_macro == 1'(macro);
      redirect[macro] = copy_write[macro] && query_read && query_macro == 1'(macro);

      query_chip_enable[macro] = init_active || copy_write[macro] || (query_read && query_macro == 1'(macro));
      query_write_enable[macro] = init_active || copy_write[macro];
      if (init_active) begin
        query_ram_address[macro] = init_address;
      end else if (copy_write[macro]) begin
        query_ram_address[macro] = copy_address;
      end else begin
        query_ram_address[macro] = query_address;
      end
      query_ram_write_data[macro] = init_active ? 39'd0 : {1'b0, copy_data};

      event_chip_enable[macro] = init_active || event_write[macro] || redirect[macro] || (event_read && event_macro == 1'(macro));
      event_write_enable[macro] = init_active || event_write[macro];
      if (init_active) begin
        event_ram_address[macro] = init_address;
      end else if (event_write[macro]) begin
        event_ram_address[macro] = write_address;
      end else if (redirect[macro]) begin
        event_ram_address[macro] = query_address;
      end else begin
        event_ram_address[macro] = event_address;
      end
      event_ram_write_data[macro] = init_active ? 39'd0 : {1'b0, write_data};
    end
  end

  // Place the macros
  rlp_sram_2048x39 u_query_ram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (query_chip_enable[0]),
    .write_enable(query_write_enable[0]),
    .address     (query_ram_address[0]),
    .write_data  (query_ram_write_data[0]),
    .read_data   (query_ram_read_data[0])
  );

  rlp_sram_2048x39 u_query_ram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (query_chip_enable[1]),
    .write_enable(query_write_enable[1]),
    .address     (query_ram_address[1]),
    .write_data  (query_ram_write_data[1]),
    .read_data   (query_ram_read_data[1])
  );

  rlp_sram_2048x39 u_event_ram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (event_chip_enable[0]),
    .write_enable(event_write_enable[0]),
    .address     (event_ram_address[0]),
    .write_data  (event_ram_write_data[0]),
    .read_data   (event_ram_read_data[0])
  );

  rlp_sram_2048x39 u_event_ram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (event_chip_enable[1]),
    .write_enable(event_write_enable[1]),
    .address     (event_ram_address[1]),
    .write_data  (event_ram_write_data[1]),
    .read_data   (event_ram_read_data[1])
  );

  // Remember where each read went
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_redirected <= 1'b0;
      query_macro_read <= 1'b0;
      event_macro_read <= 1'b0;
    end else begin
      query_redirected <= |redirect;
      query_macro_read <= query_macro;
      event_macro_read <= event_macro;
    end
  end

  // Select the read data
  assign query_word = query_redirected ? event_ram_read_data[query_macro_read][37:0] : query_ram_read_data[query_macro_read][37:0];
  assign event_word = event_ram_read_data[event_macro_read][37:0];

endmodule
