// ===========================================================================
// tvu_solver_tb.sv : solver testbench on the track stream
// ===========================================================================

`timescale 1ns / 1ps

module tvu_solver_tb;

  reg        clk = 1'b0;
  reg        rst = 1'b1;
  reg        sum_valid = 1'b0;
  reg [3:0]  sum_k = 4'd0;
  reg        sum_pass2 = 1'b0;
  reg [39:0] sum_a = 40'd0;
  reg [39:0] sum_b = 40'd0;
  wire        pt_valid;
  wire [1:0]  pt_kind;
  wire [23:0] pt_x;
  wire [23:0] pt_y;
  wire [23:0] pt_z;
  wire        pt_ok;

  always #5 clk = ~clk;

  tvu_solver dut (
    .clk       (clk),
    .rst       (rst),
    .sum_valid (sum_valid),
    .sum_k     (sum_k),
    .sum_pass2 (sum_pass2),
    .sum_a     (sum_a),
    .sum_b     (sum_b),
    .pt_valid  (pt_valid),
    .pt_kind   (pt_kind),
    .pt_x      (pt_x),
    .pt_y      (pt_y),
    .pt_z      (pt_z),
    .pt_ok     (pt_ok)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  typedef struct {
    int          gap;
    bit          check;
    logic [39:0] sums [27];
    bit          ok [3];
    logic [23:0] point [3][3];
  } grid_point_t;

  grid_point_t grid [$];
  int          grid_time [$];
  int          drop_time [$];

  // Per cycle: which grid point drives a beat, and which point is due.
  int beat_grid [];
  int beat_code [];
  int due_grid [];
  int due_kind [];

  int passed = 0;
  int failed = 0;
  int extra = 0;

  function automatic void load(string path);
    int          handle;
    int          count;
    grid_point_t entry;
    logic [63:0] value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      failed = failed + 1;
      return;
    end
    grid.delete();
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h", value);
      if (count != 1)
        break;
      entry.gap = int'(value);
      count = $fscanf(handle, "%h", value);
      entry.check = value[0];
      for (int index = 0; index < 27; index++) begin
        count = $fscanf(handle, "%h", value);
        entry.sums[index] = value[39:0];
      end
      for (int part = 0; part < 3; part++) begin
        count = $fscanf(handle, "%h", value);
        entry.ok[part] = value[0];
        for (int axis = 0; axis < 3; axis++) begin
          count = $fscanf(handle, "%h", value);
          entry.point[part][axis] = value[23:0];
        end
      end
      grid.push_back(entry);
    end
    $fclose(handle);
  endfunction

  // Grid times, window drops and the per-cycle tables.
  function automatic int plan();
    int last;
    int total;
    grid_time.delete();
    drop_time.delete();
    last = 0;
    foreach (grid[index]) begin
      last = last + grid[index].gap;
      grid_time.push_back(last);
    end
    total = last + 400;
    foreach (grid[index]) begin
      drop_time.push_back(total);
      for (int next = index + 1; next < grid.size(); next++) begin
        if (grid[next].gap != 72) begin
          drop_time[index] = grid_time[next] - 4;
          break;
        end
      end
    end
    beat_grid = new[total];
    beat_code = new[total];
    due_grid = new[total];
    due_kind = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      beat_grid[cycle] = -1;
      due_grid[cycle] = -1;
    end
    foreach (grid[index]) begin
      for (int k = 0; k < 9; k++) begin
        if (grid_time[index] + 17 + 2 * k < drop_time[index]) begin
          beat_grid[grid_time[index] + 17 + 2 * k] = index;
          beat_code[grid_time[index] + 17 + 2 * k] = k;
        end
        if (grid_time[index] + 125 + 2 * k < drop_time[index]) begin
          beat_grid[grid_time[index] + 125 + 2 * k] = index;
          beat_code[grid_time[index] + 125 + 2 * k] = 16 + k;
        end
      end
      due_grid[grid_time[index] + 91] = index;
      due_kind[grid_time[index] + 91] = 1;
      due_grid[grid_time[index] + 211] = index;
      due_kind[grid_time[index] + 211] = 2;
      due_grid[grid_time[index] + 259] = index;
      due_kind[grid_time[index] + 259] = 3;
    end
    return total;
  endfunction

  // ===========================================================================
  // Stream and checks
  // ===========================================================================

  task automatic run_case(string path);
    int total;
    int index;
    int k;
    int kind;
    logic [23:0] want [3];
    load(path);
    total = plan();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int cycle = 0; cycle < total; cycle++) begin
      // beat for this cycle
      index = beat_grid[cycle];
      if (index >= 0) begin
        k = beat_code[cycle] % 16;
        sum_valid = 1'b1;
        sum_k = 4'(k);
        sum_pass2 = beat_code[cycle] >= 16;
        if (sum_pass2) begin
          sum_a = grid[index].sums[9 + k];
          sum_b = grid[index].sums[18 + k];
        end else begin
          sum_a = grid[index].sums[k];
          sum_b = ~grid[index].sums[k];
        end
      end else begin
        sum_valid = 1'b0;
        sum_k = 4'(cycle % 16);
        sum_pass2 = cycle[0];
        sum_a = {20'(cycle), 20'(cycle)};
        sum_b = ~sum_a;
      end

      // point in the output register during this cycle
      index = due_grid[cycle];
      kind = due_kind[cycle];
      if (index >= 0 && grid[index].check) begin
        want[0] = grid[index].point[kind - 1][0];
        want[1] = grid[index].point[kind - 1][1];
        want[2] = grid[index].point[kind - 1][2];
        if (pt_valid === 1'b1 && pt_kind === 2'(kind) && pt_ok === grid[index].ok[kind - 1] &&
            pt_x === want[0] && pt_y === want[1] && pt_z === want[2]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed <= 20)
            $display("FAIL %s grid %0d kind %0d cycle %0d: got valid %b kind %0d ok %b %h %h %h, want ok %b %h %h %h",
                     path, index, kind, cycle, pt_valid, pt_kind, pt_ok, pt_x, pt_y, pt_z,
                     grid[index].ok[kind - 1], want[0], want[1], want[2]);
        end
      end else if (pt_valid !== 1'b0 && index < 0) begin
        extra = extra + 1;
        failed = failed + 1;
        if (failed <= 20)
          $display("FAIL %s cycle %0d: point off schedule, kind %0d", path, cycle, pt_kind);
      end

      @(posedge clk);
      #1;
    end
    sum_valid = 1'b0;
  endtask

  string directory;

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      directory = "tests/cases/solver";
    #1;
    run_case({directory, "/real.txt"});
    run_case({directory, "/extreme.txt"});
    run_case({directory, "/mixed.txt"});
    run_case({directory, "/ties.txt"});
    $display("%0d points off schedule", extra);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
