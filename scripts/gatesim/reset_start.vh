// Included by the reset testbenches, each of which declares all_outputs

  // Before the first edge every output bit must be unknown, which shows that
  // nothing was initialized.
  integer start_unknown = 0;
  integer bit_index;

  initial begin
    #400.0;
    for (bit_index = 0; bit_index < $bits(all_outputs); bit_index = bit_index + 1) begin
      if (all_outputs[bit_index] !== 1'b0 && all_outputs[bit_index] !== 1'b1) begin
        start_unknown = start_unknown + 1;
      end
    end
  end
