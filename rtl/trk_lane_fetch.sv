// Reads the peak and its four neighbours from the surface bank for the fit.
module trk_lane_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [9:0]         peak_index,
  output logic               read_valid,
  output logic [8:0]         read_address,
  input  logic [31:0]        surface_reals,     // I of the word's high and low points
  output logic               fit_start,
  output logic signed [23:0] peak,
  output logic signed [23:0] left,
  output logic signed [23:0] right,
  output logic signed [23:0] up,
  output logic signed [23:0] down,
  output logic               busy
);

  localparam int POINTS_READ = 5;

  // The last inverse pass writes each butterfly's pair as one word, so the
  // address is the index without bit 4 and bit 4 picks the half.
  logic [4:0] row;
  logic [4:0] column;
  logic [2:0] issue_count;
  logic       issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_count <= '0;
    end else if (issuing) begin
      issuing <= issue_count != 3'(POINTS_READ - 1);
      issue_count <= issue_count + 3'd1;
    end
  end

  // Order: peak, left, right, up, down, with wrap-around at the tile edges.
  always_comb begin
    row = peak_index[9:5];
    column = peak_index[4:0];
    case (issue_count)
      3'd1: column = peak_index[4:0] - 5'd1;
      3'd2: column = peak_index[4:0] + 5'd1;
      3'd3: row = peak_index[9:5] - 5'd1;
      3'd4: row = peak_index[9:5] + 5'd1;
      default: ;
    endcase
  end

  assign read_valid = issuing;
  assign read_address = {row, column[3:0]};

  // CAPTURE
  // A read's word is on the bank's output three cycles after it is requested here.
  logic [2:0]  capture_valid;
  logic [2:0]  capture_half;
  logic [2:0]  capture_point [3];
  logic [15:0] values [POINTS_READ];
  logic [15:0] selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= {capture_valid[1:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    capture_half <= {capture_half[1:0], column[4]};
    capture_point[0] <= issue_count;
    capture_point[1] <= capture_point[0];
    capture_point[2] <= capture_point[1];
  end

  assign selected = capture_half[2] ? surface_reals[31:16] : surface_reals[15:0];

  always_ff @(posedge clk) begin
    if (capture_valid[2]) begin
      values[capture_point[2]] <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start <= 1'b0;
    end else begin
      fit_start <= capture_valid[2] && capture_point[2] == 3'(POINTS_READ - 1);
    end
  end

  assign peak = 24'($signed(values[0]));
  assign left = 24'($signed(values[1]));
  assign right = 24'($signed(values[2]));
  assign up = 24'($signed(values[3]));
  assign down = 24'($signed(values[4]));
  assign busy = issuing || capture_valid != 3'd0 || fit_start;

endmodule
