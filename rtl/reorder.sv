module reorder (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            page_write,
  input  logic [2:0]      page_write_group,
  input  logic            page_write_half,
  input  logic [2:0][8:0] page_write_data,

  input  logic [2:0][4:0] page_read_source,
  input  logic            page_read_half,
  output logic [2:0][8:0] page_read_data
);

  logic [1:0][23:0][8:0] page;

  // source slot 3k+i is only ever written from lane i of group k
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      page <= '0;
    end else if (page_write) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (page_write_group == 3'(k)) begin
            page[page_write_half][3 * k + i] <= page_write_data[i];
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

endmodule
