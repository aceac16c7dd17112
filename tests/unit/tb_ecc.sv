// ----------------------------------------------------------------------
// tb_ecc.sv   Unit bench of the SEC-DED encoder and decoder
// ----------------------------------------------------------------------

module tb_ecc;

  logic [102:0] data;
  logic [7:0]   check;
  logic [110:0] received;
  logic [102:0] corrected;
  logic         single_error;
  logic         double_error;

  int passed;
  int failed;

  rlb_ecc_enc u_encode (
    .data  (data),
    .check (check)
  );

  rlb_ecc_dec u_decode (
    .data         (received[102:0]),
    .check        (received[110:103]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  task automatic expect_result(input bit condition, input string what, input int first, input int second);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s, bits %0d and %0d, data %h", what, first, second, data);
    end
  endtask

  function automatic logic [102:0] random_data();
    return {7'($urandom), $urandom, $urandom, $urandom};
  endfunction

  int first;
  int second;

  initial begin
    passed = 0;
    failed = 0;

    for (int word = 0; word < 24; word++) begin
      case (word)
        0:       data = '0;
        1:       data = '1;
        default: data = random_data();
      endcase
      #1;

      // Clean word
      received = {check, data};
      #1;
      expect_result(corrected == data && !single_error && !double_error, "clean word", -1, -1);

      // Every single-bit error
      for (int position = 0; position < 111; position++) begin
        received           = {check, data};
        received[position] = ~received[position];
        #1;
        expect_result(corrected == data && single_error && !double_error, "single error", position, -1);
      end

      // Sample of double errors
      for (int trial = 0; trial < 200; trial++) begin
        first  = $urandom_range(0, 110);
        second = $urandom_range(0, 109);
        if (second >= first) begin
          second++;
        end
        received         = {check, data};
        received[first]  = ~received[first];
        received[second] = ~received[second];
        #1;
        expect_result(!single_error && double_error, "double error", first, second);
      end

      // Poison, check bits 0 and 1 inverted
      received = {check ^ 8'b0000_0011, data};
      #1;
      expect_result(!single_error && double_error, "poison", 103, 104);
    end

    // Every pair of check bits and every pair in the low data bits
    data = random_data();
    #1;
    for (int low = 0; low < 111; low++) begin
      for (int high = low + 1; high < 111; high++) begin
        if (high >= 103 || low < 8) begin
          received       = {check, data};
          received[low]  = ~received[low];
          received[high] = ~received[high];
          #1;
          expect_result(!single_error && double_error, "double error sweep", low, high);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_ecc failed");
    end
    $finish;
  end

  // Limit in its 1 ns steps, about twice the bench's own length (ends after 9177)
  unit_limit #(.BENCH("tb_ecc"), .CYCLES(20000), .PERIOD_NS(1.0)) u_limit ();

endmodule
