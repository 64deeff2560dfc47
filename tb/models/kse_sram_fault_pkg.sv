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
  int unsigned  key_outputs_nonzero = 0;
  int unsigned  tag_answers = 0;
  int unsigned  tag_rows_nonzero = 0;

  // Key SRAM output mode. By default the output is unknown after a cycle
  // without chip enable and shows the old word on a write, as the kit's model
  // does. Set, it keeps the last read through writes and idle cycles, as a
  // real macro can. A test sets it, or +key_sram_hold_read at start.
  bit key_hold_read = 1'b0;

  // Word that each key SRAM model puts on its output at the next clock edge
  // after the serial rises, as a macro output that still shows an old read
  int unsigned  key_output_serial = 0;
  logic [127:0] key_output_word = '0;

  function automatic void start_query();
    query_serial++;
    key_answers = 0;
    key_rows_nonzero = 0;
    key_digest = '0;
    key_outputs_nonzero = 0;
    tag_answers = 0;
    tag_rows_nonzero = 0;
  endfunction

endpackage
