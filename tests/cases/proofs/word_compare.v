// ============================================================================
// word_compare.v  Word interface of the original against the mutant
// ============================================================================

module word_compare (
  input       enable,
  input [5:0] read_pointer_original,
  input [5:0] read_pointer_mutant,
  input       valid_original,
  input       valid_mutant,
  input [3:0] word_original,
  input [3:0] word_mutant
);

  // Words hold first, last, one data bit and one descriptor bit
  always @(*) begin
    if (enable) begin
      assert (read_pointer_original == read_pointer_mutant);
      assert (valid_original == valid_mutant);
      if (valid_original) assert (word_original == word_mutant);
    end
  end

endmodule
