// Teramo-KSE shared constants

package kse_pkg;

  // GHASH multiplier digit in bits
  // Trial synthesis gave 43,871 cells at 8 and 46,167 at 16, so 16 comes
  // nearest the planned 48,000. The wrap bound is then 112 cycles.
  localparam int GHASH_DIGIT = 16;

  // Revision, the low byte of the ID register
  // Bits 7 to 4 are the all-layer revision, set here for each all-layer
  // release. Bits 3 to 0 are the metal revision, which four tie pairs drive
  // (kse_tie_pair), so that a metal-only change sets it; this constant gives
  // the tie pairs their values. Release 2.0 reads 0x4B53_4520. Releases 1.0
  // and 1.1 read 0x4B53_4501, before the fields were defined.
  localparam logic [3:0] ALL_LAYER_REVISION = 4'd2;
  localparam logic [3:0] METAL_REVISION     = 4'd0;

  // Response status codes
  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_PINNED_SET  = 3'd1;
  localparam logic [2:0] STATUS_AUTH_FAIL   = 3'd2;
  localparam logic [2:0] STATUS_DRAM_ERROR  = 3'd3;
  localparam logic [2:0] STATUS_PARITY      = 3'd4;
  localparam logic [2:0] STATUS_NOT_PRESENT = 3'd5;
  localparam logic [2:0] STATUS_DISABLED    = 3'd6;
  localparam logic [2:0] STATUS_BAD_COMMAND = 3'd7;

  // Command opcodes
  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_PIN     = 2'd1;
  localparam logic [1:0] OP_UNPIN   = 2'd2;
  localparam logic [1:0] OP_EVICT   = 2'd3;

  // Tag word states
  localparam logic [2:0] TAG_INVALID = 3'd0;
  localparam logic [2:0] TAG_CLEAN   = 3'd1;
  localparam logic [2:0] TAG_DIRTY   = 3'd2;
  localparam logic [2:0] TAG_RELOAD  = 3'd3;
  localparam logic [2:0] TAG_SPILL   = 3'd4;

endpackage
