// ----------------------------------------------------------------------------
// sram_fault.sv   stuck-at bits in the kit's SRAM models
// ----------------------------------------------------------------------------

// The testbench compiles its bist_fault run only when this file comes first
`define SRAM_FAULT

package sram_fault;

  localparam int SLOTS = 2;

  // memory numbers of the BIST_DONE detail, from 1
  localparam string MEMORIES [11] = '{"u_buf0_b0", "u_buf0_b1", "u_buf1_b0", "u_buf1_b1", "u_buf2_b0",
                                      "u_buf2_b1", "u_acc_up_b0", "u_acc_up_b1", "u_acc_dn_b0",
                                      "u_acc_dn_b1", "u_twiddle"};

  bit active            = 1'b0;
  int memory    [SLOTS] = '{default: 0};
  int word      [SLOTS] = '{default: 0};
  int bit_index [SLOTS] = '{default: 0};
  bit value     [SLOTS] = '{default: 1'b0};
  int found     [1:11]  = '{default: 0};

  function automatic int number_of(input string name);
    foreach (MEMORIES[i])
      if (MEMORIES[i] == name)
        return i + 1;
    return 0;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void place(input int slot, input string name, input int at_word, input int at_bit,
                                input bit stuck);
    memory[slot]    = number_of(name);
    if (memory[slot] == 0)
      $fatal(1, "no memory named %s", name);
    word[slot]      = at_word;
    bit_index[slot] = at_bit;
    value[slot]     = stuck;
  endfunction

  function automatic void clear();
    active = 1'b0;
    memory = '{default: 0};
  endfunction

endpackage

// The memory is named by its instance path, which holds "<name>.u_macro" in
// the RTL and, as part of an escaped name, in both netlists.
module sram_fault_cell #(
  parameter int WIDTH = 32,
  parameter int WORDS = 512
) (
  input logic clock
);

  int number = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    foreach (sram_fault::MEMORIES[i])
      if (sram_fault::contains(path, {sram_fault::MEMORIES[i], ".u_macro"}))
        number = i + 1;
    if (number != 0)
      sram_fault::found[number]++;
  end

  // The bit is set on the falling edge, after a write on the rising edge has
  // landed, so every later read sees it stuck.
  always @(negedge clock)
    if (sram_fault::active && number != 0)
      for (int slot = 0; slot < sram_fault::SLOTS; slot++)
        if (sram_fault::memory[slot] == number && sram_fault::word[slot] < WORDS &&
            sram_fault::bit_index[slot] < WIDTH)
          SRAM_1P_behavioral_bm_bist.memory[sram_fault::word[slot]][sram_fault::bit_index[slot]] =
            sram_fault::value[slot];

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fault_cell #(
  .WIDTH (P_DATA_WIDTH),
  .WORDS (2 ** P_ADDR_WIDTH)
) u_fault (
  .clock (CLK_MUX)
);
