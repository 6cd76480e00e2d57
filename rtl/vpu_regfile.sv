// Register-file chunk storage: two read copies of two banks, with arbitration.
module vpu_regfile (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // client index: 0 adder, 1 multiplier, 2 load-store, 3 sequencer
  input  logic [3:0][1:0]       rd_a_req,
  input  logic [3:0][1:0][6:0]  rd_a_addr,
  output logic [3:0][1:0]       rd_a_gnt,
  input  logic [3:0][1:0]       rd_b_req,
  input  logic [3:0][1:0][6:0]  rd_b_addr,
  output logic [3:0][1:0]       rd_b_gnt,
  output logic [1:0][63:0]      rd_a_data,
  output logic [1:0][63:0]      rd_b_data,

  input  logic [3:0][1:0]       wr_req,
  input  logic [3:0][1:0][6:0]  wr_addr,
  input  logic [3:0][1:0][63:0] wr_data,
  output logic [3:0][1:0]       wr_gnt
);

  localparam int CLIENTS = 4;

  // READ AND WRITE ARBITRATION
  // copy index: 0 is copy A, 1 is copy B
  logic [1:0][CLIENTS-1:0][1:0]      read_req;
  logic [1:0][CLIENTS-1:0][1:0][6:0] read_addr;
  logic [1:0][CLIENTS-1:0][1:0]      read_gnt;
  logic [1:0][1:0]                   sram_read;
  logic [1:0][1:0][6:0]              sram_read_addr;
  logic [1:0]                        sram_write;
  logic [1:0][6:0]                   sram_write_addr;
  logic [1:0][63:0]                  sram_write_data;
  logic [1:0][1:0]                   collision;

  assign read_req[0] = rd_a_req;
  assign read_req[1] = rd_b_req;
  assign read_addr[0] = rd_a_addr;
  assign read_addr[1] = rd_b_addr;
  assign rd_a_gnt = read_gnt[0];
  assign rd_b_gnt = read_gnt[1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic taken;
      taken = 1'b0;
      sram_write_addr[bank] = '0;
      sram_write_data[bank] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        wr_gnt[client][bank] = wr_req[client][bank] & !taken;
        taken = taken | wr_req[client][bank];
        sram_write_addr[bank] = sram_write_addr[bank] | ({7{wr_gnt[client][bank]}} & wr_addr[client][bank]);
        sram_write_data[bank] = sram_write_data[bank] | ({64{wr_gnt[client][bank]}} & wr_data[client][bank]);
      end
      sram_write[bank] = taken;
    end
  end

  // A read of the word being written in the same cycle skips the macro and
  // takes the write data instead, because the macro returns X in that case.
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic taken;
        taken = 1'b0;
        sram_read_addr[copy][bank] = '0;
        for (int client = 0; client < CLIENTS; client++) begin
          read_gnt[copy][client][bank] = read_req[copy][client][bank] & !taken;
          taken = taken | read_req[copy][client][bank];
          sram_read_addr[copy][bank] = sram_read_addr[copy][bank]
                                     | ({7{read_gnt[copy][client][bank]}} & read_addr[copy][client][bank]);
        end
        collision[copy][bank] = taken & sram_write[bank]
                              & (sram_read_addr[copy][bank] == sram_write_addr[bank]);
        sram_read[copy][bank] = taken & !collision[copy][bank];
      end
    end
  end

  // CLOCK GATE
  logic [1:0][1:0] read_pending;       // macro read or forward in the last cycle
  logic [1:0][1:0] forward_pending;
  logic            active;
  logic            gated_clk;

  assign active = (|rd_a_req) | (|rd_b_req) | (|wr_req) | (|read_pending);

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACROS
  logic [1:0][1:0][63:0] sram_read_data;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
`ifdef VPU_LOW_POWER
      // Each macro clock pin is gated by its own port in the same cycle. The
      // read gate opens on any request for this copy and bank, a superset of
      // the read enable that leaves the address compare off the gate's path.
      logic read_wanted;
      logic read_clk;
      logic write_clk;

      always_comb begin
        read_wanted = 1'b0;
        for (int client = 0; client < CLIENTS; client++) begin
          read_wanted = read_wanted | read_req[copy][client][bank];
        end
      end

      vpu_clock_gate u_read_gate (
        .clk         (gated_clk),
        .enable      (read_wanted),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      vpu_clock_gate u_write_gate (
        .clk         (gated_clk),
        .enable      (sram_write[bank]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      // The read gate is open whenever the macro reads.
      assert property (@(posedge clk) sram_read[copy][bank] |-> read_wanted);

      vpu_rf_sram u_sram (
        .read_clk     (read_clk),
        .write_clk    (write_clk),
`else
      vpu_rf_sram u_sram (
        .clk          (gated_clk),
`endif
        .read_enable  (sram_read[copy][bank]),
        .read_addr    (sram_read_addr[copy][bank]),
        .read_data    (sram_read_data[copy][bank]),
        .write_enable (sram_write[bank]),
        .write_addr   (sram_write_addr[bank]),
        .write_data   (sram_write_data[bank])
      );
    end
  end

  // READ DATA REGISTERS
  logic [1:0][63:0]      forward_data;
  logic [1:0][1:0][63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      forward_pending <= '0;
    end else begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int bank = 0; bank < 2; bank++) begin
          read_pending[copy][bank] <= sram_read[copy][bank] | collision[copy][bank];
          forward_pending[copy][bank] <= collision[copy][bank];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (sram_write[bank]) begin
        forward_data[bank] <= sram_write_data[bank];
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (read_pending[copy][bank]) begin
          read_data_q[copy][bank] <= forward_pending[copy][bank] ? forward_data[bank]
                                                                 : sram_read_data[copy][bank];
        end
      end
    end
  end

  assign rd_a_data = read_data_q[0];
  assign rd_b_data = read_data_q[1];

endmodule
