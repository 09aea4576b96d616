// Tile buffers
module dof_tile_buf (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       luma_we,
  input  logic [3:0][7:0]  luma_waddr,
  input  logic [3:0][39:0] luma_wdata,
  input  logic [1:0]       chroma_we,
  input  logic [1:0][7:0]  chroma_waddr,
  input  logic [1:0][39:0] chroma_wdata,
  output logic             wr_block,

  input  logic             rd_en,
  input  logic [7:0]       rd_group,
  output logic             rd_valid,
  output logic [3:0][39:0] rd_luma,
  output logic [1:0][39:0] rd_chroma
);

  // Block writes while the raster reads, because a read takes every bank
  assign wr_block = rd_en;

  // Connect luma banks
  logic [3:0][63:0] luma_rdata;
  logic [3:0]       luma_ce;
  logic [3:0][7:0]  luma_addr;

  for (genvar m = 0; m < 4; m++) begin : g_luma_port
    assign luma_ce[m]   = rd_en | luma_we[m];
    assign luma_addr[m] = rd_en ? rd_group : luma_waddr[m];
  end

  dof_sram_256x64 u_luma0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (luma_ce[0]),
    .we      (~rd_en),
    .addr    (luma_addr[0]),
    .wdata   ({24'b0, luma_wdata[0]}),
    .rdata   (luma_rdata[0])
  );

  dof_sram_256x64 u_luma1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (luma_ce[1]),
    .we      (~rd_en),
    .addr    (luma_addr[1]),
    .wdata   ({24'b0, luma_wdata[1]}),
    .rdata   (luma_rdata[1])
  );

  dof_sram_256x64 u_luma2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (luma_ce[2]),
    .we      (~rd_en),
    .addr    (luma_addr[2]),
    .wdata   ({24'b0, luma_wdata[2]}),
    .rdata   (luma_rdata[2])
  );

  dof_sram_256x64 u_luma3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (luma_ce[3]),
    .we      (~rd_en),
    .addr    (luma_addr[3]),
    .wdata   ({24'b0, luma_wdata[3]}),
    .rdata   (luma_rdata[3])
  );

  // Connect chroma banks
  logic [1:0][63:0] chroma_rdata;
  logic [1:0]       chroma_ce;
  logic [1:0][7:0]  chroma_addr;

  for (genvar m = 0; m < 2; m++) begin : g_chroma_port
    assign chroma_ce[m]   = rd_en | chroma_we[m];
    assign chroma_addr[m] = rd_en ? rd_group : chroma_waddr[m];
  end

  dof_sram_256x64 u_chroma0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chroma_ce[0]),
    .we      (~rd_en),
    .addr    (chroma_addr[0]),
    .wdata   ({24'b0, chroma_wdata[0]}),
    .rdata   (chroma_rdata[0])
  );

  dof_sram_256x64 u_chroma1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chroma_ce[1]),
    .we      (~rd_en),
    .addr    (chroma_addr[1]),
    .wdata   ({24'b0, chroma_wdata[1]}),
    .rdata   (chroma_rdata[1])
  );

  // Track reads
  logic       read_q;
  logic [1:0] rot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q   <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_q   <= rd_en;
      rd_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) rot_q <= rd_group[1:0];
  end

  // Rotate into row order and register
  always_ff @(posedge clk) begin
    if (read_q) begin
      for (int r = 0; r < 4; r++) begin
        rd_luma[r] <= luma_rdata[2'(r + 32'(rot_q))][39:0];
      end
      for (int r = 0; r < 2; r++) begin
        rd_chroma[r] <= chroma_rdata[1'(r + 32'(rot_q[0]))][39:0];
      end
    end
  end

  // Drop upper bank bits, written as zero
  logic unused_rdata;
  assign unused_rdata = ^{luma_rdata[0][63:40], luma_rdata[1][63:40], luma_rdata[2][63:40],
                          luma_rdata[3][63:40], chroma_rdata[0][63:40], chroma_rdata[1][63:40]};

endmodule
