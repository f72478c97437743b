// Chip-side wrapper of the ofe_top macro

module ofe_top_wrapper (
  clk, rst_n, ring_clk, ring_rst_n,
  pix_tvalid, pix_tready, pix_tdata, pix_tlast, pix_tuser,
  win_tvalid, win_tready, win_tdata, win_tlast, win_tuser,
  vec_valid, vec_dx, vec_dy, vec_cost, vec_first,
  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
  scan_en, test_mode, scan_in, scan_out
);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input pix_tvalid;
  output pix_tready;
  input [31:0] pix_tdata;
  input pix_tlast;
  input pix_tuser;
  input win_tvalid;
  output win_tready;
  input [255:0] win_tdata;
  input win_tlast;
  input win_tuser;
  output vec_valid;
  output [9:0] vec_dx;
  output [8:0] vec_dy;
  output [13:0] vec_cost;
  output vec_first;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input scan_en;
  input test_mode;
  input [35:0] scan_in;
  output [35:0] scan_out;

  ofe_top u_block (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .win_tvalid(win_tvalid),
    .win_tready(win_tready),
    .win_tdata(win_tdata),
    .win_tlast(win_tlast),
    .win_tuser(win_tuser),
    .vec_valid(vec_valid),
    .vec_dx(vec_dx),
    .vec_dy(vec_dy),
    .vec_cost(vec_cost),
    .vec_first(vec_first),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
