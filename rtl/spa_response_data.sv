// Response data by host tag in eight 256x64 SRAMs, written from the link and read for the host.
module spa_response_data (
  input  logic         clk,

  input  logic [3:0]   link_write,
  input  logic [7:0]   link_addr,
  input  logic [511:0] link_data,

  input  logic         read_low,            // SRAMs 0 to 3, bytes 0 to 31
  input  logic         read_high,           // SRAMs 4 to 7, bytes 32 to 63
  input  logic [7:0]   read_addr,
  output logic [511:0] read_data
);

  // Data slot j goes to SRAMs 2j and 2j+1. The host side never reads an SRAM that the link
  // writes in the same cycle. The address is gated by the enables so that it is never unknown
  // while the SRAM is idle.
  for (genvar i = 0; i < 8; i++) begin : gen_sram
    logic       write;
    logic       read;
    logic [7:0] addr;

    assign write = link_write[i/2];
    assign read = (i < 4) ? read_low : read_high;
    assign addr = ({8{write}} & link_addr) | ({8{read}} & read_addr);

    spa_sram_256x64 u_sram (
      .clk    (clk),
      .enable (write || read),
      .write  (write),
      .addr   (addr),
      .wdata  (link_data[64*i +: 64]),
      .rdata  (read_data[64*i +: 64])
    );
  end

endmodule
