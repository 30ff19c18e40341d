module reorder (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_enable,

  input  logic            page_write,
  input  logic [2:0]      page_write_group,
  input  logic            page_write_half,
  input  logic [2:0][8:0] page_write_data,

  input  logic [2:0][4:0] page_read_source,
  input  logic            page_read_half,
  output logic [2:0][8:0] page_read_data,

  input  logic [2:0]      page_scan_group,
  output logic [2:0]      page_scan_j1
);

  logic [1:0][23:0][8:0] page;

  // source slot 3k+i is only ever written from lane i of group k
  for (genvar half = 0; half < 2; half++) begin : g_page
    for (genvar k = 0; k < 8; k++) begin : g_group
      logic page_load;
      logic page_clock;

      assign page_load = page_write && page_write_group == 3'(k) && page_write_half == 1'(half);

      clock_gate u_page_gate (
        .clock       (clock),
        .reset_n     (reset_n),
        .enable      (page_load),
        .test_enable (scan_enable),
        .gated_clock (page_clock)
      );

      always_ff @(posedge page_clock or negedge reset_n) begin
        if (!reset_n) begin
          for (int i = 0; i < 3; i++) begin
            page[half][3 * k + i] <= '0;
          end
        end else begin
          for (int i = 0; i < 3; i++) begin
            page[half][3 * k + i] <= page_write_data[i];
          end
        end
      end
    end
  end

  // read select in two steps, one group of eight per step
  logic [2:0][2:0][8:0] candidate;
  logic [2:0][1:0]      candidate_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate <= '0;
      candidate_select <= '0;
      page_read_data <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int g = 0; g < 3; g++) begin
          candidate[i][g] <= page[page_read_half][g * 8 + int'(page_read_source[i][2:0])];
        end
        candidate_select[i] <= page_read_source[i][4:3];
        page_read_data[i] <= (candidate_select[i] == 2'd3) ? 9'h0ff : candidate[i][candidate_select[i]];
      end
    end
  end

  // j1 flags of source slots 3k to 3k+2 in source order, in step with the read select
  logic [2:0] scan_candidate;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_candidate <= '0;
      page_scan_j1 <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        scan_candidate[i] <= page[page_read_half][3 * int'(page_scan_group) + i][8];
      end
      page_scan_j1 <= scan_candidate;
    end
  end

endmodule
