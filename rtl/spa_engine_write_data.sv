// Write data by host tag in eight 256x64 SRAMs, written by the host beats and read for the link.
module spa_engine_write_data (
  input  logic         core_clk,

  // host beat: lower beat to SRAMs 0 to 3, upper beat to SRAMs 4 to 7
  input  logic         host_write,
  input  logic         host_upper,
  input  logic [7:0]   host_tag,
  input  logic [255:0] host_data,

  // link side: one read of all eight gives the line
  input  logic         link_read,
  input  logic [7:0]   link_tag,
  output logic [511:0] link_data
);

  logic [7:0] address;

  // The link read wins the port. The decode holds the host beat back while the read runs.
  assign address = link_read ? link_tag : host_tag;

  for (genvar k = 0; k < 8; k++) begin : gen_sram
    logic enable;
    logic write;

    assign write = host_write & ~link_read & (host_upper == (k >= 4));
    assign enable = link_read | write;

    spa_sram_256x64 u_sram (
      .clk    (core_clk),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (host_data[64 * (k % 4) +: 64]),
      .rdata  (link_data[64 * k +: 64])
    );
  end

endmodule
