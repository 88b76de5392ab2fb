module nmt_bank_atomic (
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] swap_value,
  input  logic        size,
  input  logic        add,
  input  logic        minmax,
  input  logic        max,
  input  logic        signed_compare,
  input  logic        replace,
  input  logic        cas,
  output logic [63:0] new_value
);

  logic [31:0] old_low;
  logic [31:0] old_high;
  logic [31:0] operand_low;
  logic [31:0] operand_high;

  // verilator lint_off UNUSEDSIGNAL
  logic [64:0] sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] sum_halves;

  logic        less_low_unsigned;
  logic        less_high_unsigned;
  logic        less_low_signed;
  logic        less_high_signed;
  logic        equal_low;
  logic        equal_high;
  logic        less_low_32;
  logic        less_high_32;
  logic        less_64;
  logic        equal_64;
  logic [1:0]  less;
  logic [1:0]  equal;

  logic [1:0]  take_sum;
  logic [1:0]  take_operand;
  logic [1:0]  take_swap;
  logic [1:0]  take_old;
  logic [1:0]  take_or;
  logic [1:0]  take_and;
  logic [63:0] selected;

  assign old_low = old_value[31:0];
  assign old_high = old_value[63:32];
  assign operand_low = operand[31:0];
  assign operand_high = operand[63:32];

  // add as one 65-bit sum, bit 32 passes the carry at 64 bits and stops it at 32
  assign sum = {old_high, size, old_low} + {operand_high, 1'b0, operand_low};
  assign sum_halves = {sum[64:33], sum[31:0]};

  // compare old against operand, per half and whole
  assign less_low_unsigned = (old_low < operand_low);
  assign less_high_unsigned = (old_high < operand_high);
  assign equal_low = (old_low == operand_low);
  assign equal_high = (old_high == operand_high);
  assign less_low_signed = (old_low[31] != operand_low[31]) ? old_low[31] : less_low_unsigned;
  assign less_high_signed = (old_high[31] != operand_high[31]) ? old_high[31] : less_high_unsigned;

  assign less_low_32 = signed_compare ? less_low_signed : less_low_unsigned;
  assign less_high_32 = signed_compare ? less_high_signed : less_high_unsigned;
  assign less_64 = less_high_32 | (equal_high & less_low_unsigned);
  assign equal_64 = equal_high & equal_low;

  assign less = size ? {2{less_64}} : {less_high_32, less_low_32};
  assign equal = size ? {2{equal_64}} : {equal_high, equal_low};

  // select per half
  assign take_sum = {2{add}};
  assign take_operand = {2{replace}} | ({2{minmax & max}} & less) | ({2{minmax & ~max}} & ~less & ~equal);
  assign take_swap = {2{cas}} & equal;
  assign take_old = ~(take_sum | take_operand | take_swap);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      selected[lane*32 +: 32] = ({32{take_sum[lane]}} & sum_halves[lane*32 +: 32])
                              | ({32{take_operand[lane]}} & operand[lane*32 +: 32])
                              | ({32{take_swap[lane]}} & swap_value[lane*32 +: 32])
                              | ({32{take_old[lane]}} & old_value[lane*32 +: 32]);
    end
  end

  // Or and and start from the old value, which the select keeps for them, and then set the
  // operand's ones or clear its zeros. Acting on the select's output leaves the select and the
  // loop ahead of it as they were.
  assign take_or = {2{~minmax & max}};
  assign take_and = {2{~minmax & signed_compare}};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      new_value[lane*32 +: 32] = (selected[lane*32 +: 32] | ({32{take_or[lane]}} & operand[lane*32 +: 32]))
                               & ({32{~take_and[lane]}} | operand[lane*32 +: 32]);
    end
  end

endmodule
