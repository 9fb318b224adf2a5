// Receive queue memory and egress data path

module lnk_queue_mem
  import lnk_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [511:0]    enq_flit,
  input  queue_mem_ctrl_t mem_ctrl,
  output logic [511:0]    fab_tx_flit
);

  logic [511:0]                 stage4_flit;
  logic [3:0][127:0]            stage5_data;
  logic [3:0][127:0]            stage5_data_n;
  logic [3:0][3:0]              stage5_enable;
  logic [3:0][3:0]              stage5_write;
  logic [3:0][3:0][7:0]         stage5_address;
  logic [3:0][3:0][127:0]       read_data;
  logic [EGRESS_ENTRIES-1:0][3:0] entry_clk;
  logic [1:0][3:0]              ahead_clk;
  logic [511:0]                 fab_tx_flit_n;

  // Delay the flit to its slot allocation (E4)
  always_ff @(posedge clk) begin
    stage4_flit <= enq_flit;
  end

  // Load the SRAM input registers beside each column (E5). The wide registers of this path
  // store the complement, so that the flops' inverted outputs drive their loads directly.
  for (genvar column = 0; column < 4; column++) begin : g_column_input
    always_ff @(posedge clk) begin
      stage5_data_n[column] <= ~stage4_flit[128*column +: 128];
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_input
      logic write_hit;

      assign write_hit = mem_ctrl.write_valid && (mem_ctrl.write_bank == 2'(bank));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage5_enable[bank][column] <= 1'b0;
          stage5_write[bank][column] <= 1'b0;
        end else begin
          stage5_enable[bank][column] <= write_hit || mem_ctrl.read_enable[bank];
          stage5_write[bank][column] <= write_hit;
        end
      end

      always_ff @(posedge clk) begin
        stage5_address[bank][column] <= write_hit ? mem_ctrl.write_row : mem_ctrl.read_row[bank];
      end
    end
  end

  assign stage5_data = ~stage5_data_n;

  // Queue SRAMs: a bank holds every fourth slot of a queue, slice j flit bits 128j+127 to 128j (E6)
  lnk_sram_256x128 u_bank0_slice0 (
    .clk   (clk),
    .ce    (stage5_enable[0][0]),
    .we    (stage5_write[0][0]),
    .addr  (stage5_address[0][0]),
    .wdata (stage5_data[0]),
    .rdata (read_data[0][0])
  );

  lnk_sram_256x128 u_bank0_slice1 (
    .clk   (clk),
    .ce    (stage5_enable[0][1]),
    .we    (stage5_write[0][1]),
    .addr  (stage5_address[0][1]),
    .wdata (stage5_data[1]),
    .rdata (read_data[0][1])
  );

  lnk_sram_256x128 u_bank0_slice2 (
    .clk   (clk),
    .ce    (stage5_enable[0][2]),
    .we    (stage5_write[0][2]),
    .addr  (stage5_address[0][2]),
    .wdata (stage5_data[2]),
    .rdata (read_data[0][2])
  );

  lnk_sram_256x128 u_bank0_slice3 (
    .clk   (clk),
    .ce    (stage5_enable[0][3]),
    .we    (stage5_write[0][3]),
    .addr  (stage5_address[0][3]),
    .wdata (stage5_data[3]),
    .rdata (read_data[0][3])
  );

  lnk_sram_256x128 u_bank1_slice0 (
    .clk   (clk),
    .ce    (stage5_enable[1][0]),
    .we    (stage5_write[1][0]),
    .addr  (stage5_address[1][0]),
    .wdata (stage5_data[0]),
    .rdata (read_data[1][0])
  );

  lnk_sram_256x128 u_bank1_slice1 (
    .clk   (clk),
    .ce    (stage5_enable[1][1]),
    .we    (stage5_write[1][1]),
    .addr  (stage5_address[1][1]),
    .wdata (stage5_data[1]),
    .rdata (read_data[1][1])
  );

  lnk_sram_256x128 u_bank1_slice2 (
    .clk   (clk),
    .ce    (stage5_enable[1][2]),
    .we    (stage5_write[1][2]),
    .addr  (stage5_address[1][2]),
    .wdata (stage5_data[2]),
    .rdata (read_data[1][2])
  );

  lnk_sram_256x128 u_bank1_slice3 (
    .clk   (clk),
    .ce    (stage5_enable[1][3]),
    .we    (stage5_write[1][3]),
    .addr  (stage5_address[1][3]),
    .wdata (stage5_data[3]),
    .rdata (read_data[1][3])
  );

  lnk_sram_256x128 u_bank2_slice0 (
    .clk   (clk),
    .ce    (stage5_enable[2][0]),
    .we    (stage5_write[2][0]),
    .addr  (stage5_address[2][0]),
    .wdata (stage5_data[0]),
    .rdata (read_data[2][0])
  );

  lnk_sram_256x128 u_bank2_slice1 (
    .clk   (clk),
    .ce    (stage5_enable[2][1]),
    .we    (stage5_write[2][1]),
    .addr  (stage5_address[2][1]),
    .wdata (stage5_data[1]),
    .rdata (read_data[2][1])
  );

  lnk_sram_256x128 u_bank2_slice2 (
    .clk   (clk),
    .ce    (stage5_enable[2][2]),
    .we    (stage5_write[2][2]),
    .addr  (stage5_address[2][2]),
    .wdata (stage5_data[2]),
    .rdata (read_data[2][2])
  );

  lnk_sram_256x128 u_bank2_slice3 (
    .clk   (clk),
    .ce    (stage5_enable[2][3]),
    .we    (stage5_write[2][3]),
    .addr  (stage5_address[2][3]),
    .wdata (stage5_data[3]),
    .rdata (read_data[2][3])
  );

  lnk_sram_256x128 u_bank3_slice0 (
    .clk   (clk),
    .ce    (stage5_enable[3][0]),
    .we    (stage5_write[3][0]),
    .addr  (stage5_address[3][0]),
    .wdata (stage5_data[0]),
    .rdata (read_data[3][0])
  );

  lnk_sram_256x128 u_bank3_slice1 (
    .clk   (clk),
    .ce    (stage5_enable[3][1]),
    .we    (stage5_write[3][1]),
    .addr  (stage5_address[3][1]),
    .wdata (stage5_data[1]),
    .rdata (read_data[3][1])
  );

  lnk_sram_256x128 u_bank3_slice2 (
    .clk   (clk),
    .ce    (stage5_enable[3][2]),
    .we    (stage5_write[3][2]),
    .addr  (stage5_address[3][2]),
    .wdata (stage5_data[2]),
    .rdata (read_data[3][2])
  );

  lnk_sram_256x128 u_bank3_slice3 (
    .clk   (clk),
    .ce    (stage5_enable[3][3]),
    .we    (stage5_write[3][3]),
    .addr  (stage5_address[3][3]),
    .wdata (stage5_data[3]),
    .rdata (read_data[3][3])
  );

  // Select the two banks read, fill the egress and read-ahead entries and load the fabric output
  // register. A flit read ahead of its credit joins the egress entries through port A. The
  // entries and the output register store the complement, as the SRAM input registers do.
  for (genvar column = 0; column < 4; column++) begin : g_column_output
    logic [127:0]      port_a;
    logic [127:0]      port_b;
    logic [EGRESS_ENTRIES-1:0][127:0] entry_data;
    logic [1:0][127:0] ahead_data;
    logic [127:0]      head;

    always_comb begin
      port_a = 128'h0;
      port_b = 128'h0;
      for (int bank = 0; bank < 4; bank++) begin
        port_a = port_a | ({128{mem_ctrl.port_a_bank[column][bank]}} & read_data[bank][column]);
        port_b = port_b | ({128{mem_ctrl.port_b_bank[column][bank]}} & read_data[bank][column]);
      end
      for (int entry = 0; entry < 2; entry++) begin
        port_a = port_a | ({128{mem_ctrl.port_a_ahead[column][entry]}} & ahead_data[entry]);
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_ahead
      lnk_clock_gate u_gate (
        .clk     (clk),
        .enable  (mem_ctrl.ahead_load[entry]),
        .scan_en (scan_en),
        .gclk    (ahead_clk[entry][column])
      );

      logic [127:0] stored_n;

      always_ff @(posedge ahead_clk[entry][column]) begin
        stored_n <= ~port_b;
      end

      assign ahead_data[entry] = ~stored_n;
    end

    for (genvar entry = 0; entry < EGRESS_ENTRIES; entry++) begin : g_entry
      lnk_clock_gate u_gate (
        .clk     (clk),
        .enable  (mem_ctrl.entry_load[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk[entry][column])
      );

      logic [127:0] stored_n;

      always_ff @(posedge entry_clk[entry][column]) begin
        stored_n <= ~(mem_ctrl.entry_from_b[column][entry] ? port_b : port_a);
      end

      assign entry_data[entry] = ~stored_n;
    end

    always_comb begin
      head = 128'h0;
      for (int entry = 0; entry < EGRESS_ENTRIES; entry++) begin
        head = head | ({128{mem_ctrl.out_entry[column][entry]}} & entry_data[entry]);
      end
    end

    always_ff @(posedge clk) begin
      fab_tx_flit_n[128*column +: 128] <= ~head;
    end
  end

  assign fab_tx_flit = ~fab_tx_flit_n;

  // Hold the checks off until reset has been seen at two edges in a row and one edge has
  // followed. Each unit's reset copy powers up at any value for one edge, so a single
  // reset edge does not mean that every unit was reset. The flags feed only the checks.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    reset_before <= !rst_n;
    if (!rst_n && reset_before) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // Check that every bank has one access per cycle and a write never meets a read
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    single_access_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on |-> !(mem_ctrl.write_valid && (mem_ctrl.write_bank == 2'(bank)) && mem_ctrl.read_enable[bank]));
  end

endmodule
