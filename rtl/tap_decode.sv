// ===========================================================================
// tap_decode.sv -- kernel rows and columns of a source coordinate
// ===========================================================================

module tap_decode (
  input  logic [20:0] source_line,
  input  logic [17:0] source_column,
  input  logic [15:0] window_bottom,
  output logic [11:0] kernel_row,
  output logic [11:0] kernel_column,
  output logic [8:0]  word_low,
  output logic [4:0]  row_phase,
  output logic [4:0]  column_phase,
  output logic        clamped
);

  logic        [15:0] row_from_bottom;
  logic signed [16:0] row_offset;
  logic signed [13:0] first_column;
  logic        [10:0] column_index [4];
  logic        [2:0]  window_row [4];
  logic               row_clamped;
  logic               column_clamped;

  // Kernel rows, clamped into the six-row window
  assign row_from_bottom = source_line[20:5] - window_bottom - 16'd1;
  assign row_offset      = {row_from_bottom[15], row_from_bottom};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (row_offset + 17'(i) < 0) begin
        window_row[i] = 3'd0;
      end else if (row_offset + 17'(i) > 17'sd5) begin
        window_row[i] = 3'd5;
      end else begin
        window_row[i] = row_from_bottom[2:0] + 3'(i);
      end
      kernel_row[3*i +: 3] = window_bottom[2:0] + window_row[i];
    end
  end

  assign row_clamped = (row_offset < 0) || (row_offset > 17'sd2);

  // Kernel columns, clamped to the line
  assign first_column = {source_column[17], source_column[17:5]} - 14'sd1;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (first_column + 14'(n) < 0) begin
        column_index[n] = 11'd0;
      end else if (first_column + 14'(n) > 14'sd2047) begin
        column_index[n] = 11'd2047;
      end else begin
        column_index[n] = 11'(first_column + 14'(n));
      end
      kernel_column[3*n +: 3] = column_index[n][2:0];
    end
  end

  assign column_clamped = (first_column < 0) || (first_column > 14'sd2044);

  assign word_low     = column_index[0][10:2];
  assign row_phase    = source_line[4:0];
  assign column_phase = source_column[4:0];
  assign clamped      = row_clamped || column_clamped;

endmodule
