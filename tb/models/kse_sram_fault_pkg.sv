// Tag SRAM fault injection and SRAM contents queries

package kse_sram_fault_pkg;

  bit          tag_flip_request;
  int unsigned tag_flip_set;
  int unsigned tag_flip_bit;

  // Contents query: the testbench raises the serial, and at the next clock
  // edge each model that has not yet answered it adds its figures below.
  int unsigned  query_serial = 0;
  int unsigned  key_answers = 0;
  int unsigned  key_rows_nonzero = 0;
  logic [127:0] key_digest = '0;
  int unsigned  tag_answers = 0;
  int unsigned  tag_rows_nonzero = 0;

  function automatic void start_query();
    query_serial++;
    key_answers = 0;
    key_rows_nonzero = 0;
    key_digest = '0;
    tag_answers = 0;
    tag_rows_nonzero = 0;
  endfunction

endpackage
