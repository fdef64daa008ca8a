module fei_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [527:0] gen0_data,
  input  logic [527:0] gen1_data,
  input  logic [527:0] gen2_data,
  input  logic [527:0] gen3_data,
  input  logic [527:0] gen4_data,
  input  logic [527:0] gen5_data,
  input  logic [527:0] gen6_data,
  input  logic [527:0] gen7_data,
  input  logic         gen0_valid,
  input  logic         gen1_valid,
  input  logic         gen2_valid,
  input  logic         gen3_valid,
  input  logic         gen4_valid,
  input  logic         gen5_valid,
  input  logic         gen6_valid,
  input  logic         gen7_valid,
  output logic         gen0_ready,
  output logic         gen1_ready,
  output logic         gen2_ready,
  output logic         gen3_ready,
  output logic         gen4_ready,
  output logic         gen5_ready,
  output logic         gen6_ready,
  output logic         gen7_ready,
  output logic [527:0] pcs0_data,
  output logic [527:0] pcs1_data,
  output logic [527:0] pcs2_data,
  output logic [527:0] pcs3_data,
  output logic [527:0] pcs4_data,
  output logic [527:0] pcs5_data,
  output logic [527:0] pcs6_data,
  output logic [527:0] pcs7_data,
  output logic         pcs0_valid,
  output logic         pcs1_valid,
  output logic         pcs2_valid,
  output logic         pcs3_valid,
  output logic         pcs4_valid,
  output logic         pcs5_valid,
  output logic         pcs6_valid,
  output logic         pcs7_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_sop,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_sop,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [207:0] scan_in,
  output logic [207:0] scan_out
);

  logic         core_rst;
  logic         ring_rst;
  logic         core_rst_at_ring;
  logic         ring_rst_at_core;

  logic [7:0]   fwd_data [0:8];
  logic         fwd_sop [0:8];
  logic         fwd_valid [0:8];
  logic [7:0]   ret_data [0:8];
  logic         ret_sop [0:8];
  logic         ret_valid [0:8];
  logic         tile_rst [0:8];
  logic         sched_valid [0:8];
  logic [2:0]   sched_hop [0:8];
  logic [2:0]   sched_slot [0:8];
  logic [63:0]  sched_entry [0:8];
  logic [7:0]   req_valid [0:8];
  logic [23:0]  req_slot [0:8];
  logic [63:0]  req_index [0:8];

  logic         mem_req;
  logic         mem_write;
  logic [2:0]   mem_port;
  logic [7:0]   mem_index;
  logic [63:0]  mem_wdata;
  logic         mem_grant;
  logic [63:0]  mem_rdata;
  logic [7:0]   ram_ce;
  logic [7:0]   ram_we;
  logic [63:0]  ram_addr;
  logic [63:0]  ram_wd;
  logic [511:0] ram_rd;

  // reset synchronizers, each domain also takes the other domain's pin
  fei_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  fei_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  fei_reset_sync u_core_reset_at_ring (
    .clk(ring_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst_at_ring)
  );

  fei_reset_sync u_ring_reset_at_core (
    .clk(core_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst_at_core)
  );

  // ring head
  fei_ring_head u_head (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .core_rst_at_ring(core_rst_at_ring),
    .ring_rst_at_core(ring_rst_at_core),
    .ring_in_data(ring_in_data),
    .ring_in_sop(ring_in_sop),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_sop(ring_out_sop),
    .ring_out_valid(ring_out_valid),
    .tile_rst(tile_rst[0]),
    .fwd_data(fwd_data[0]),
    .fwd_sop(fwd_sop[0]),
    .fwd_valid(fwd_valid[0]),
    .ret_data(ret_data[0]),
    .ret_sop(ret_sop[0]),
    .ret_valid(ret_valid[0]),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_port(mem_port),
    .mem_index(mem_index),
    .mem_wdata(mem_wdata),
    .mem_grant(mem_grant),
    .mem_rdata(mem_rdata)
  );

  // fetch arbiter and schedule memories
  fei_arbiter u_arbiter (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .req_valid(req_valid[0]),
    .req_slot(req_slot[0]),
    .req_index(req_index[0]),
    .ring_req(mem_req),
    .ring_write(mem_write),
    .ring_port(mem_port),
    .ring_index(mem_index),
    .ring_wdata(mem_wdata),
    .ring_grant(mem_grant),
    .ring_rdata(mem_rdata),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wd(ram_wd),
    .ram_rd(ram_rd),
    .sched_valid(sched_valid[0]),
    .sched_hop(sched_hop[0]),
    .sched_slot(sched_slot[0]),
    .sched_entry(sched_entry[0])
  );

  fei_sched_ram u_ram0 (
    .clk(core_clk),
    .ce_in(ram_ce[0]),
    .we_in(ram_we[0]),
    .addr_in(ram_addr[7:0]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[63:0])
  );

  fei_sched_ram u_ram1 (
    .clk(core_clk),
    .ce_in(ram_ce[1]),
    .we_in(ram_we[1]),
    .addr_in(ram_addr[15:8]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[127:64])
  );

  fei_sched_ram u_ram2 (
    .clk(core_clk),
    .ce_in(ram_ce[2]),
    .we_in(ram_we[2]),
    .addr_in(ram_addr[23:16]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[191:128])
  );

  fei_sched_ram u_ram3 (
    .clk(core_clk),
    .ce_in(ram_ce[3]),
    .we_in(ram_we[3]),
    .addr_in(ram_addr[31:24]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[255:192])
  );

  fei_sched_ram u_ram4 (
    .clk(core_clk),
    .ce_in(ram_ce[4]),
    .we_in(ram_we[4]),
    .addr_in(ram_addr[39:32]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[319:256])
  );

  fei_sched_ram u_ram5 (
    .clk(core_clk),
    .ce_in(ram_ce[5]),
    .we_in(ram_we[5]),
    .addr_in(ram_addr[47:40]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[383:320])
  );

  fei_sched_ram u_ram6 (
    .clk(core_clk),
    .ce_in(ram_ce[6]),
    .we_in(ram_we[6]),
    .addr_in(ram_addr[55:48]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[447:384])
  );

  fei_sched_ram u_ram7 (
    .clk(core_clk),
    .ce_in(ram_ce[7]),
    .we_in(ram_we[7]),
    .addr_in(ram_addr[63:56]),
    .wd_in(ram_wd),
    .rd_out(ram_rd[511:448])
  );

  // ring turn at tile 7, and tile 7 is the last on the request chain
  assign ret_data[8] = fwd_data[8];
  assign ret_sop[8] = fwd_sop[8];
  assign ret_valid[8] = fwd_valid[8];
  assign req_valid[8] = 8'd0;
  assign req_slot[8] = 24'd0;
  assign req_index[8] = 64'd0;

  // the top's own chains, stitched by the flow
  assign scan_out[207:200] = 8'd0;

  // tiles in port order, west to east
  fei_tile u_tile0 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[24:0]),
    .scan_out(scan_out[24:0]),
    .gen_data(gen0_data),
    .gen_valid(gen0_valid),
    .gen_ready(gen0_ready),
    .pcs_data(pcs0_data),
    .pcs_valid(pcs0_valid),
    .rst_in(tile_rst[0]),
    .ring_fwd_in_data(fwd_data[0]),
    .ring_fwd_in_sop(fwd_sop[0]),
    .ring_fwd_in_valid(fwd_valid[0]),
    .ring_ret_out_data(ret_data[0]),
    .ring_ret_out_sop(ret_sop[0]),
    .ring_ret_out_valid(ret_valid[0]),
    .sched_in_valid(sched_valid[0]),
    .sched_in_hop(sched_hop[0]),
    .sched_in_slot(sched_slot[0]),
    .sched_in_entry(sched_entry[0]),
    .req_out_valid(req_valid[0]),
    .req_out_slot(req_slot[0]),
    .req_out_index(req_index[0]),
    .rst_out(tile_rst[1]),
    .ring_fwd_out_data(fwd_data[1]),
    .ring_fwd_out_sop(fwd_sop[1]),
    .ring_fwd_out_valid(fwd_valid[1]),
    .ring_ret_in_data(ret_data[1]),
    .ring_ret_in_sop(ret_sop[1]),
    .ring_ret_in_valid(ret_valid[1]),
    .sched_out_valid(sched_valid[1]),
    .sched_out_hop(sched_hop[1]),
    .sched_out_slot(sched_slot[1]),
    .sched_out_entry(sched_entry[1]),
    .req_in_valid(req_valid[1][6:0]),
    .req_in_slot(req_slot[1][20:0]),
    .req_in_index(req_index[1][55:0])
  );

  fei_tile u_tile1 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[49:25]),
    .scan_out(scan_out[49:25]),
    .gen_data(gen1_data),
    .gen_valid(gen1_valid),
    .gen_ready(gen1_ready),
    .pcs_data(pcs1_data),
    .pcs_valid(pcs1_valid),
    .rst_in(tile_rst[1]),
    .ring_fwd_in_data(fwd_data[1]),
    .ring_fwd_in_sop(fwd_sop[1]),
    .ring_fwd_in_valid(fwd_valid[1]),
    .ring_ret_out_data(ret_data[1]),
    .ring_ret_out_sop(ret_sop[1]),
    .ring_ret_out_valid(ret_valid[1]),
    .sched_in_valid(sched_valid[1]),
    .sched_in_hop(sched_hop[1]),
    .sched_in_slot(sched_slot[1]),
    .sched_in_entry(sched_entry[1]),
    .req_out_valid(req_valid[1]),
    .req_out_slot(req_slot[1]),
    .req_out_index(req_index[1]),
    .rst_out(tile_rst[2]),
    .ring_fwd_out_data(fwd_data[2]),
    .ring_fwd_out_sop(fwd_sop[2]),
    .ring_fwd_out_valid(fwd_valid[2]),
    .ring_ret_in_data(ret_data[2]),
    .ring_ret_in_sop(ret_sop[2]),
    .ring_ret_in_valid(ret_valid[2]),
    .sched_out_valid(sched_valid[2]),
    .sched_out_hop(sched_hop[2]),
    .sched_out_slot(sched_slot[2]),
    .sched_out_entry(sched_entry[2]),
    .req_in_valid(req_valid[2][6:0]),
    .req_in_slot(req_slot[2][20:0]),
    .req_in_index(req_index[2][55:0])
  );

  fei_tile u_tile2 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[74:50]),
    .scan_out(scan_out[74:50]),
    .gen_data(gen2_data),
    .gen_valid(gen2_valid),
    .gen_ready(gen2_ready),
    .pcs_data(pcs2_data),
    .pcs_valid(pcs2_valid),
    .rst_in(tile_rst[2]),
    .ring_fwd_in_data(fwd_data[2]),
    .ring_fwd_in_sop(fwd_sop[2]),
    .ring_fwd_in_valid(fwd_valid[2]),
    .ring_ret_out_data(ret_data[2]),
    .ring_ret_out_sop(ret_sop[2]),
    .ring_ret_out_valid(ret_valid[2]),
    .sched_in_valid(sched_valid[2]),
    .sched_in_hop(sched_hop[2]),
    .sched_in_slot(sched_slot[2]),
    .sched_in_entry(sched_entry[2]),
    .req_out_valid(req_valid[2]),
    .req_out_slot(req_slot[2]),
    .req_out_index(req_index[2]),
    .rst_out(tile_rst[3]),
    .ring_fwd_out_data(fwd_data[3]),
    .ring_fwd_out_sop(fwd_sop[3]),
    .ring_fwd_out_valid(fwd_valid[3]),
    .ring_ret_in_data(ret_data[3]),
    .ring_ret_in_sop(ret_sop[3]),
    .ring_ret_in_valid(ret_valid[3]),
    .sched_out_valid(sched_valid[3]),
    .sched_out_hop(sched_hop[3]),
    .sched_out_slot(sched_slot[3]),
    .sched_out_entry(sched_entry[3]),
    .req_in_valid(req_valid[3][6:0]),
    .req_in_slot(req_slot[3][20:0]),
    .req_in_index(req_index[3][55:0])
  );

  fei_tile u_tile3 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[99:75]),
    .scan_out(scan_out[99:75]),
    .gen_data(gen3_data),
    .gen_valid(gen3_valid),
    .gen_ready(gen3_ready),
    .pcs_data(pcs3_data),
    .pcs_valid(pcs3_valid),
    .rst_in(tile_rst[3]),
    .ring_fwd_in_data(fwd_data[3]),
    .ring_fwd_in_sop(fwd_sop[3]),
    .ring_fwd_in_valid(fwd_valid[3]),
    .ring_ret_out_data(ret_data[3]),
    .ring_ret_out_sop(ret_sop[3]),
    .ring_ret_out_valid(ret_valid[3]),
    .sched_in_valid(sched_valid[3]),
    .sched_in_hop(sched_hop[3]),
    .sched_in_slot(sched_slot[3]),
    .sched_in_entry(sched_entry[3]),
    .req_out_valid(req_valid[3]),
    .req_out_slot(req_slot[3]),
    .req_out_index(req_index[3]),
    .rst_out(tile_rst[4]),
    .ring_fwd_out_data(fwd_data[4]),
    .ring_fwd_out_sop(fwd_sop[4]),
    .ring_fwd_out_valid(fwd_valid[4]),
    .ring_ret_in_data(ret_data[4]),
    .ring_ret_in_sop(ret_sop[4]),
    .ring_ret_in_valid(ret_valid[4]),
    .sched_out_valid(sched_valid[4]),
    .sched_out_hop(sched_hop[4]),
    .sched_out_slot(sched_slot[4]),
    .sched_out_entry(sched_entry[4]),
    .req_in_valid(req_valid[4][6:0]),
    .req_in_slot(req_slot[4][20:0]),
    .req_in_index(req_index[4][55:0])
  );

  fei_tile u_tile4 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[124:100]),
    .scan_out(scan_out[124:100]),
    .gen_data(gen4_data),
    .gen_valid(gen4_valid),
    .gen_ready(gen4_ready),
    .pcs_data(pcs4_data),
    .pcs_valid(pcs4_valid),
    .rst_in(tile_rst[4]),
    .ring_fwd_in_data(fwd_data[4]),
    .ring_fwd_in_sop(fwd_sop[4]),
    .ring_fwd_in_valid(fwd_valid[4]),
    .ring_ret_out_data(ret_data[4]),
    .ring_ret_out_sop(ret_sop[4]),
    .ring_ret_out_valid(ret_valid[4]),
    .sched_in_valid(sched_valid[4]),
    .sched_in_hop(sched_hop[4]),
    .sched_in_slot(sched_slot[4]),
    .sched_in_entry(sched_entry[4]),
    .req_out_valid(req_valid[4]),
    .req_out_slot(req_slot[4]),
    .req_out_index(req_index[4]),
    .rst_out(tile_rst[5]),
    .ring_fwd_out_data(fwd_data[5]),
    .ring_fwd_out_sop(fwd_sop[5]),
    .ring_fwd_out_valid(fwd_valid[5]),
    .ring_ret_in_data(ret_data[5]),
    .ring_ret_in_sop(ret_sop[5]),
    .ring_ret_in_valid(ret_valid[5]),
    .sched_out_valid(sched_valid[5]),
    .sched_out_hop(sched_hop[5]),
    .sched_out_slot(sched_slot[5]),
    .sched_out_entry(sched_entry[5]),
    .req_in_valid(req_valid[5][6:0]),
    .req_in_slot(req_slot[5][20:0]),
    .req_in_index(req_index[5][55:0])
  );

  fei_tile u_tile5 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[149:125]),
    .scan_out(scan_out[149:125]),
    .gen_data(gen5_data),
    .gen_valid(gen5_valid),
    .gen_ready(gen5_ready),
    .pcs_data(pcs5_data),
    .pcs_valid(pcs5_valid),
    .rst_in(tile_rst[5]),
    .ring_fwd_in_data(fwd_data[5]),
    .ring_fwd_in_sop(fwd_sop[5]),
    .ring_fwd_in_valid(fwd_valid[5]),
    .ring_ret_out_data(ret_data[5]),
    .ring_ret_out_sop(ret_sop[5]),
    .ring_ret_out_valid(ret_valid[5]),
    .sched_in_valid(sched_valid[5]),
    .sched_in_hop(sched_hop[5]),
    .sched_in_slot(sched_slot[5]),
    .sched_in_entry(sched_entry[5]),
    .req_out_valid(req_valid[5]),
    .req_out_slot(req_slot[5]),
    .req_out_index(req_index[5]),
    .rst_out(tile_rst[6]),
    .ring_fwd_out_data(fwd_data[6]),
    .ring_fwd_out_sop(fwd_sop[6]),
    .ring_fwd_out_valid(fwd_valid[6]),
    .ring_ret_in_data(ret_data[6]),
    .ring_ret_in_sop(ret_sop[6]),
    .ring_ret_in_valid(ret_valid[6]),
    .sched_out_valid(sched_valid[6]),
    .sched_out_hop(sched_hop[6]),
    .sched_out_slot(sched_slot[6]),
    .sched_out_entry(sched_entry[6]),
    .req_in_valid(req_valid[6][6:0]),
    .req_in_slot(req_slot[6][20:0]),
    .req_in_index(req_index[6][55:0])
  );

  fei_tile u_tile6 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[174:150]),
    .scan_out(scan_out[174:150]),
    .gen_data(gen6_data),
    .gen_valid(gen6_valid),
    .gen_ready(gen6_ready),
    .pcs_data(pcs6_data),
    .pcs_valid(pcs6_valid),
    .rst_in(tile_rst[6]),
    .ring_fwd_in_data(fwd_data[6]),
    .ring_fwd_in_sop(fwd_sop[6]),
    .ring_fwd_in_valid(fwd_valid[6]),
    .ring_ret_out_data(ret_data[6]),
    .ring_ret_out_sop(ret_sop[6]),
    .ring_ret_out_valid(ret_valid[6]),
    .sched_in_valid(sched_valid[6]),
    .sched_in_hop(sched_hop[6]),
    .sched_in_slot(sched_slot[6]),
    .sched_in_entry(sched_entry[6]),
    .req_out_valid(req_valid[6]),
    .req_out_slot(req_slot[6]),
    .req_out_index(req_index[6]),
    .rst_out(tile_rst[7]),
    .ring_fwd_out_data(fwd_data[7]),
    .ring_fwd_out_sop(fwd_sop[7]),
    .ring_fwd_out_valid(fwd_valid[7]),
    .ring_ret_in_data(ret_data[7]),
    .ring_ret_in_sop(ret_sop[7]),
    .ring_ret_in_valid(ret_valid[7]),
    .sched_out_valid(sched_valid[7]),
    .sched_out_hop(sched_hop[7]),
    .sched_out_slot(sched_slot[7]),
    .sched_out_entry(sched_entry[7]),
    .req_in_valid(req_valid[7][6:0]),
    .req_in_slot(req_slot[7][20:0]),
    .req_in_index(req_index[7][55:0])
  );

  fei_tile u_tile7 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[199:175]),
    .scan_out(scan_out[199:175]),
    .gen_data(gen7_data),
    .gen_valid(gen7_valid),
    .gen_ready(gen7_ready),
    .pcs_data(pcs7_data),
    .pcs_valid(pcs7_valid),
    .rst_in(tile_rst[7]),
    .ring_fwd_in_data(fwd_data[7]),
    .ring_fwd_in_sop(fwd_sop[7]),
    .ring_fwd_in_valid(fwd_valid[7]),
    .ring_ret_out_data(ret_data[7]),
    .ring_ret_out_sop(ret_sop[7]),
    .ring_ret_out_valid(ret_valid[7]),
    .sched_in_valid(sched_valid[7]),
    .sched_in_hop(sched_hop[7]),
    .sched_in_slot(sched_slot[7]),
    .sched_in_entry(sched_entry[7]),
    .req_out_valid(req_valid[7]),
    .req_out_slot(req_slot[7]),
    .req_out_index(req_index[7]),
    .rst_out(tile_rst[8]),
    .ring_fwd_out_data(fwd_data[8]),
    .ring_fwd_out_sop(fwd_sop[8]),
    .ring_fwd_out_valid(fwd_valid[8]),
    .ring_ret_in_data(ret_data[8]),
    .ring_ret_in_sop(ret_sop[8]),
    .ring_ret_in_valid(ret_valid[8]),
    .sched_out_valid(sched_valid[8]),
    .sched_out_hop(sched_hop[8]),
    .sched_out_slot(sched_slot[8]),
    .sched_out_entry(sched_entry[8]),
    .req_in_valid(req_valid[8][6:0]),
    .req_in_slot(req_slot[8][20:0]),
    .req_in_index(req_index[8][55:0])
  );

endmodule
