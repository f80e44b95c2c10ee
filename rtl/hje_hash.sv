// Seeded AND-XOR hash of a key, rows FIRST_ROW to FIRST_ROW + ROWS - 1

module hje_hash
  import hje_pkg::*;
#(
  parameter int FIRST_ROW = 0,
  parameter int ROWS = HASH_ROWS
) (
  input  logic [KEY_BITS-1:0] key,
  input  logic [63:0]         seed,
  output logic [ROWS-1:0]     hash
);

  for (genvar j = 0; j < ROWS; j++) begin : gen_row
    localparam int ROTATE = HASH_ROTATE[FIRST_ROW + j];
    logic [63:0] row;

    // Row j is the seed rotated left, XORed with its constant
    assign row = ((seed << ROTATE) | (seed >> (64 - ROTATE))) ^ HASH_CONSTANT[FIRST_ROW + j];

    assign hash[j] = ^(key & row);
  end

endmodule
