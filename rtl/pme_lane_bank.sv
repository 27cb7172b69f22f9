// Combining bank: 128 lines of host data in eight register files of 64 bits
// each, and their byte-valid bits in a ninth
module pme_lane_bank
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // host write, with the data straight from the tap's pipe
  input  logic              write_valid,
  input  logic              write_fresh,
  input  logic [6:0]        write_entry,
  input  logic [DATA_W-1:0] host_data,
  input  logic [BE_W-1:0]   host_be,

  input  logic              read_valid,
  input  logic [6:0]        read_entry,
  output logic [DATA_W-1:0] read_data,
  output logic [BE_W-1:0]   read_bytes
);

  localparam int PARTS = DATA_W / 64;

  logic [DATA_W-1:0] bit_mask;

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      bit_mask[8*b +: 8] = {8{host_be[b]}};
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_data
    pme_regfile_128x64 u_data (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_entry),
      .read_data     (read_data[64*p +: 64]),
      .write_enable  (write_valid),
      .write_address (write_entry),
      .write_data    (host_data[64*p +: 64]),
      .write_mask    (bit_mask[64*p +: 64])
    );
  end

  // A fresh entry takes exactly the write's byte enables, a reused one adds
  // them to its own. The data input can be the enables in both cases, since
  // a reused entry writes only the enabled bits.
  pme_regfile_128x64 u_bytes (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (read_bytes),
    .write_enable  (write_valid),
    .write_address (write_entry),
    .write_data    (host_be),
    .write_mask    (host_be | {BE_W{write_fresh}})
  );

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      bank_read_apart_from_write: assert (!(read_valid && write_valid && read_entry == write_entry));
    end
  end

endmodule
