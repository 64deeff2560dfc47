// Tag SRAM fault injection

package kse_sram_fault_pkg;

  bit          tag_flip_request;
  int unsigned tag_flip_set;
  int unsigned tag_flip_bit;

endpackage
