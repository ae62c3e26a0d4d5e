`timescale 1ns/1ps

module tmu_slice_tb;

  logic         clk;
  logic         rst_n;
  logic [3:0]   req_valid;
  logic [31:0]  req_addr;
  logic [63:0]  req_frac;
  logic [7:0]   req_corner;
  logic         fill_valid;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;
  logic [3:0]   ret_valid;
  logic [271:0] ret_data;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  tmu_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_addr  (req_addr),
    .req_frac  (req_frac),
    .req_corner(req_corner),
    .fill_valid(fill_valid),
    .fill_addr (fill_addr),
    .fill_data (fill_data),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns = 1.0;
  string test = "all";
  int unsigned seed = 1;
  int errors = 0;
  int checked = 0;
  int returned = 0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // weight of a corner, as the specification writes it
  function automatic int weight_of(int fu, int fv, int corner);
    int w11;
    w11 = (fu * fv + 128) >> 8;
    case (corner)
      0:       return 256 - fu - fv + w11;
      1:       return fu - w11;
      2:       return fv - w11;
      default: return w11;
    endcase
  endfunction

  // reference of the slice, one step for each rising edge
  typedef struct {
    logic        valid [4];
    logic [7:0]  word [4];
    logic [15:0] frac [4];
    logic [1:0]  corner [4];
    logic        fill;
    logic [7:0]  fill_addr;
    logic [127:0] fill_data;
  } input_stage_t;

  logic [31:0]  bank [4][256];
  logic         bank_known [4][256];
  input_stage_t stage_in;
  logic         access_valid [4];
  logic         access_known [4];
  int           access_weight [4];
  logic [31:0]  access_texel [4];
  logic [3:0]   expect_valid;
  logic [271:0] expect_data;
  logic [271:0] expect_known;
  logic         model_reset_seen = 1'b0;

  task automatic model_edge();
    // reset clears the valid bits and the output register; the fields
    // behind a valid bit keep their contents
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        stage_in.valid[b] = 1'b0;
        access_valid[b]   = 1'b0;
      end
      stage_in.fill      = 1'b0;
      expect_valid       = '0;
      expect_data        = '0;
      expect_known       = '1;
      model_reset_seen   = 1'b1;
      return;
    end

    // output register
    for (int b = 0; b < 4; b++) begin
      expect_valid[b] = access_valid[b];
      if (access_valid[b]) begin
        for (int c = 0; c < 4; c++) begin
          expect_data[68*b+17*c +: 17] = 17'(int'(access_texel[b][8*c +: 8]) * access_weight[b]);
        end
        expect_known[68*b +: 68] = {68{access_known[b]}};
      end
    end

    // bank access and weight
    for (int b = 0; b < 4; b++) begin
      access_valid[b] = stage_in.valid[b];
      if (stage_in.valid[b]) begin
        access_weight[b] = weight_of(int'(stage_in.frac[b][15:8]), int'(stage_in.frac[b][7:0]), int'(stage_in.corner[b]));
        access_texel[b]  = bank[b][stage_in.word[b]];
        access_known[b]  = bank_known[b][stage_in.word[b]];
      end
    end
    if (stage_in.fill) begin
      for (int b = 0; b < 4; b++) begin
        bank[b][stage_in.fill_addr]       = stage_in.fill_data[32*b +: 32];
        bank_known[b][stage_in.fill_addr] = 1'b1;
      end
    end

    // input register
    for (int b = 0; b < 4; b++) begin
      stage_in.valid[b] = req_valid[b];
      if (req_valid[b]) begin
        stage_in.word[b]   = req_addr[8*b +: 8];
        stage_in.frac[b]   = req_frac[16*b +: 16];
        stage_in.corner[b] = req_corner[2*b +: 2];
      end
    end
    stage_in.fill = fill_valid;
    if (fill_valid) begin
      stage_in.fill_addr = fill_addr;
      stage_in.fill_data = fill_data;
    end
  endtask

  // compare after each rising edge, before the inputs change
  task automatic check_outputs();
    if (!model_reset_seen) begin
      return;
    end
    checked++;
    if (ret_valid !== expect_valid) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at %0t: ret_valid %b, expected %b", $time, ret_valid, expect_valid);
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (expect_known[68*b] && ret_data[68*b +: 68] !== expect_data[68*b +: 68]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: bank %0d ret_data %h, expected %h", $time, b, ret_data[68*b +: 68], expect_data[68*b +: 68]);
        end
      end
      if (ret_valid[b] && expect_valid[b]) begin
        returned++;
      end
    end
  endtask

  task automatic idle_inputs();
    req_valid  = '0;
    req_addr   = '0;
    req_frac   = '0;
    req_corner = '0;
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
  endtask

  // one cycle: the inputs set before the call are taken at the next rising edge
  task automatic step();
    @(posedge clk);
    model_edge();
    @(negedge clk);
    check_outputs();
  endtask

  task automatic random_texel(output logic [127:0] data);
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = $urandom();
    end
  endtask

  // fills every word of every bank, one quad a cycle
  task automatic fill_all();
    logic [127:0] data;
    for (int a = 0; a < 256; a++) begin
      idle_inputs();
      random_texel(data);
      fill_valid = 1'b1;
      fill_addr  = 8'(a);
      fill_data  = data;
      step();
    end
    idle_inputs();
  endtask

  task automatic random_request(int bank_index);
    req_valid[bank_index]              = 1'b1;
    req_addr[8*bank_index +: 8]        = 8'($urandom_range(0, 255));
    req_frac[16*bank_index +: 16]      = 16'($urandom());
    req_corner[2*bank_index +: 2]      = 2'($urandom_range(0, 3));
  endtask

  // random reads and fills, never a fill beside a read
  task automatic random_traffic(int cycles, int fill_percent, int busy_percent);
    logic [127:0] data;
    for (int n = 0; n < cycles; n++) begin
      idle_inputs();
      if ($urandom_range(0, 99) < fill_percent) begin
        random_texel(data);
        fill_valid = 1'b1;
        fill_addr  = 8'($urandom_range(0, 255));
        fill_data  = data;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if ($urandom_range(0, 99) < busy_percent) begin
            random_request(b);
          end
        end
      end
      step();
    end
    idle_inputs();
  endtask

  task automatic reset_cycles(int cycles);
    rst_n = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      step();
    end
    rst_n = 1'b1;
  endtask

  // every fraction pair at every corner, with channel 1 in bank b's texel so
  // that the partial is the weight, and the other channels across 0 to 255
  task automatic weight_sweep();
    logic [127:0] data;
    int fu;
    int fv;
    int sum;
    for (int fu_value = 0; fu_value < 256; fu_value++) begin
      for (int fv_value = 0; fv_value < 256; fv_value++) begin
        sum = 0;
        for (int c = 0; c < 4; c++) begin
          sum += weight_of(fu_value, fv_value, c);
        end
        if (sum != 256) begin
          errors++;
          $display("weights of fu %0d fv %0d sum to %0d", fu_value, fv_value, sum);
        end
      end
    end
    for (int a = 0; a < 64; a++) begin
      idle_inputs();
      for (int b = 0; b < 4; b++) begin
        data[32*b +: 32] = {8'(4*a+3), 8'(4*a+2), 8'(4*a+1), 8'd1};
      end
      fill_valid = 1'b1;
      fill_addr  = 8'(a);
      fill_data  = data;
      step();
    end
    for (int pair = 0; pair < 65536; pair++) begin
      idle_inputs();
      fu = pair >> 8;
      fv = pair & 255;
      for (int b = 0; b < 4; b++) begin
        req_valid[b]          = 1'b1;
        req_addr[8*b +: 8]    = 8'((pair + b) % 64);
        req_frac[16*b +: 16]  = {8'(fu), 8'(fv)};
        req_corner[2*b +: 2]  = 2'(b);
      end
      step();
    end
    idle_inputs();
  endtask

  // reset in mid-traffic: reads in the bank stage and a fill in the input
  // register when reset asserts are dropped, and the word that the fill aimed
  // at is read in the first cycle after reset
  task automatic reset_in_traffic();
    logic [127:0] data;
    random_traffic(40, 10, 80);
    for (int b = 0; b < 4; b++) begin
      random_request(b);
    end
    step();
    idle_inputs();
    random_texel(data);
    fill_valid = 1'b1;
    fill_addr  = 8'd77;
    fill_data  = data;
    step();
    idle_inputs();
    for (int b = 0; b < 4; b++) begin
      random_request(b);
    end
    rst_n = 1'b0;
    step();
    random_traffic(5, 30, 100);
    rst_n = 1'b1;
    for (int b = 0; b < 4; b++) begin
      random_request(b);
      req_addr[8*b +: 8] = 8'd77;
    end
    step();
    random_traffic(40, 10, 80);
  endtask

  // a fill beside a read must stop the run at the slice's assertion
  task automatic collide();
    logic [127:0] data;
    idle_inputs();
    random_texel(data);
    fill_valid = 1'b1;
    fill_addr  = 8'd5;
    fill_data  = data;
    random_request(2);
    step();
    step();
    $display("BENCH FAIL: a fill beside a read was not flagged");
    $finish;
  endtask

  // watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL: watchdog after %0t", $time);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_en = 1'b0;
    scan_in = '0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        bank[b][a]       = '0;
        bank_known[b][a] = 1'b0;
      end
    end
    idle_inputs();
    rst_n = 1'b0;
    @(negedge clk);
    reset_cycles(4);

    if (test == "collide") begin
      collide();
    end
    if (test == "all" || test == "traffic") begin
      fill_all();
      random_traffic(3000, 5, 60);
      random_traffic(1000, 0, 100);
      reset_in_traffic();
    end
    if (test == "all" || test == "weights") begin
      weight_sweep();
    end
    random_traffic(4, 0, 0);

    $display("checked %0d cycles, %0d returns, %0d errors", checked, returned, errors);
    if (errors == 0 && returned > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
