// Shift check of one scan chain, driven and sampled on the falling edge of its clock
`timescale 1ns/1ps
module sgm_scan_chain #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic hclk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  localparam int MARGIN = 100;
  localparam int LEAD = 8;

  // chain settings
  int length;
  bit inverted;
  bit on_hclk;
  bit listed;
  int flush;
  int pattern_length;
  int last_sample;
  bit pattern[];

  initial begin
    int file;
    int index;
    int read_length;
    int read_inversions;
    int read_clock;
    bit [31:0] random_state;
    string name;
    listed = 0;
    length = 0;
    if (!$value$plusargs("chains=%s", name)) begin
      $display("chain %0d: no +chains file given", INDEX);
    end else begin
      file = $fopen(name, "r");
      if (file == 0) begin
        $display("chain %0d: cannot open %s", INDEX, name);
      end else begin
        while ($fscanf(file, "%d %d %d %d", index, read_length, read_inversions, read_clock) == 4) begin
          if (index == INDEX) begin
            listed = 1;
            length = read_length;
            inverted = read_inversions % 2 == 1;
            on_hclk = read_clock != 0;
          end
        end
        $fclose(file);
      end
    end

    // Zeros flush the chain, a single one then shows where it ends, and
    // random bits follow it. Each chain gets its own random bits, so that
    // swapped chains of one length do not pass.
    flush = length + MARGIN;
    pattern_length = flush + LEAD + length + MARGIN;
    last_sample = pattern_length + length;
    pattern = new[pattern_length];
    random_state = 32'h9e3779b9 ^ (32'(INDEX) * 32'h85ebca6b);
    foreach (pattern[i]) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      pattern[i] = i >= flush + LEAD ? random_state[0] : i == flush;
    end
  end

  logic chain_clock;
  assign chain_clock = on_hclk ? hclk : clk;

  function automatic bit shifted_in(int position);
    return position >= 0 && position < pattern_length ? pattern[position] : 1'b0;
  endfunction

  // Sample n is taken after n rising edges, and the bit for edge n + 1 is
  // driven with it.
  int sample;
  int found;
  int mismatches;
  int first_mismatch;
  bit observed;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    sample = 0;
    found = -1;
    mismatches = 0;
    first_mismatch = -1;
    #1;
    if (!listed) begin
      $display("chain %0d: not in the chain description", INDEX);
      failed = 1'b1;
      done = 1'b1;
    end else begin
      scan_in = shifted_in(0);
      while (sample < last_sample) begin
        @(negedge chain_clock);
        sample = sample + 1;
        observed = scan_out;
        if (sample >= flush) begin
          if (found < 0 && observed != inverted) begin
            found = sample - flush;
          end
          if (observed != (shifted_in(sample - length) ^ inverted)) begin
            if (mismatches == 0) begin
              first_mismatch = sample;
            end
            mismatches = mismatches + 1;
          end
        end
        scan_in = shifted_in(sample);
      end
      failed = found != length || mismatches != 0;
      if (failed) begin
        $display("chain %2d  %s  length %5d  found %5d  mismatches %5d from shift %0d  FAIL",
                 INDEX, on_hclk ? "hclk" : "clk ", length, found, mismatches, first_mismatch);
      end else begin
        $display("chain %2d  %s  length %5d  found %5d  %0d bits checked  PASS",
                 INDEX, on_hclk ? "hclk" : "clk ", length, found, last_sample - flush + 1);
      end
      done = 1'b1;
    end
  end

endmodule
