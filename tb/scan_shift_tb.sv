`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // CHAIN LIST
  int chains = 0;
  int port [PORTS];
  int length [PORTS];
  bit inverting [PORTS];
  int longest = 0;

  // DESIGN
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

`ifdef SCAN_LEVEL_TOP
  // Both clocks shift together at the scan rate.
  wire reg_clk = clk;
  logic reg_rst_n = 1'b1;

  rseq_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rseq_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // STIMULUS
  // Every chain gets its own random stream; the bit applied before edge k leaves the chain after edge k + length - 1.
  bit stream [];                         // chain c, edge k at c * (edges + 1) + k
  int errors = 0;
  int checked [PORTS];

  task automatic read_chains(string path);
    int file;
    int fields;
    int bit_number;
    int chain_length;
    int chain_inverting;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: no chain list %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", bit_number, chain_length, chain_inverting);
      if (fields != 3) break;
      port[chains] = bit_number;
      length[chains] = chain_length;
      inverting[chains] = chain_inverting[0];
      if (chain_length > longest) longest = chain_length;
      chains++;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int seed;
    int edges;
    logic expected;
    logic seen;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_chains(path);
    if (chains == 0) begin
      $display("SCAN SHIFT FAIL: the chain list is empty");
      $finish;
    end
    edges = 2 * longest + 16;
    stream = new[chains * (edges + 1)];
    foreach (stream[i]) stream[i] = 1'($urandom);
    for (int c = 0; c < chains; c++) checked[c] = 0;

    // shift
    for (int c = 0; c < chains; c++) scan_in[port[c]] = stream[c * (edges + 1)];
    for (int k = 0; k < edges; k++) begin
      #(SHIFT_PERIOD_NS / 2.0) clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0) clk = 1'b0;
      for (int c = 0; c < chains; c++) begin
        if (k - length[c] + 1 >= 0) begin
          expected = stream[c * (edges + 1) + k - length[c] + 1] ^ inverting[c];
          seen = scan_out[port[c]];
          checked[c]++;
          if (seen !== expected) begin
            errors++;
            if (errors <= 20)
              $display("SCAN SHIFT FAIL: scan_out[%0d] is %b after edge %0d, expected %b from scan_in[%0d] %0d edges earlier",
                       port[c], seen, k, expected, port[c], length[c]);
          end
        end
        scan_in[port[c]] = stream[c * (edges + 1) + k + 1];
      end
    end

    // summary
    for (int c = 0; c < chains; c++)
      $display("chain scan_in[%0d] -> scan_out[%0d]: %0d flops, %0s, %0d bits checked", port[c], port[c], length[c],
               inverting[c] ? "inverting" : "not inverting", checked[c]);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
