// Input buffer memory of 64 words by 320 bits built from five register-file macros.
module xp_sram
  import xp_pkg::*;
(
  input  logic              clk,
  input  logic              read_en,
  input  logic [BUF_AW-1:0] read_addr,
  output logic [FLIT_W-1:0] read_data,
  input  logic              write_en,
  input  logic [BUF_AW-1:0] write_addr,
  input  logic [FLIT_W-1:0] write_data
);

  localparam int MACRO_W = 64;

  logic [MACRO_W-1:0] write_mask;

  assign write_mask = '1;

  fakeregfile_64x64 u_macro0 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .wdata_in  (write_data[0*MACRO_W +: MACRO_W]),
    .wmask_in  (write_mask),
    .rdata_out (read_data[0*MACRO_W +: MACRO_W])
  );

  fakeregfile_64x64 u_macro1 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .wdata_in  (write_data[1*MACRO_W +: MACRO_W]),
    .wmask_in  (write_mask),
    .rdata_out (read_data[1*MACRO_W +: MACRO_W])
  );

  fakeregfile_64x64 u_macro2 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .wdata_in  (write_data[2*MACRO_W +: MACRO_W]),
    .wmask_in  (write_mask),
    .rdata_out (read_data[2*MACRO_W +: MACRO_W])
  );

  fakeregfile_64x64 u_macro3 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .wdata_in  (write_data[3*MACRO_W +: MACRO_W]),
    .wmask_in  (write_mask),
    .rdata_out (read_data[3*MACRO_W +: MACRO_W])
  );

  fakeregfile_64x64 u_macro4 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .wdata_in  (write_data[4*MACRO_W +: MACRO_W]),
    .wmask_in  (write_mask),
    .rdata_out (read_data[4*MACRO_W +: MACRO_W])
  );

endmodule
