// ===========================================================================
// cubic_weights.sv -- cubic kernel weights for one phase
// ===========================================================================

module cubic_weights (
  input  logic        [4:0]  phase,
  output logic signed [39:0] weights
);

  // Taps 3, 2, 1, 0 from the top, each phase summing to 256
  always_comb begin
    case (phase)
      5'd0 : weights = {   10'sd0,   10'sd0, 10'sd256,   10'sd0};
      5'd1 : weights = {   10'sd0,   10'sd4, 10'sd256,  -10'sd4};
      5'd2 : weights = {   10'sd0,  10'sd10, 10'sd253,  -10'sd7};
      5'd3 : weights = {  -10'sd1,  10'sd16, 10'sd251, -10'sd10};
      5'd4 : weights = {  -10'sd2,  10'sd23, 10'sd247, -10'sd12};
      5'd5 : weights = {  -10'sd3,  10'sd31, 10'sd242, -10'sd14};
      5'd6 : weights = {  -10'sd4,  10'sd39, 10'sd237, -10'sd16};
      5'd7 : weights = {  -10'sd5,  10'sd48, 10'sd230, -10'sd17};
      5'd8 : weights = {  -10'sd6,  10'sd58, 10'sd222, -10'sd18};
      5'd9 : weights = {  -10'sd7,  10'sd68, 10'sd214, -10'sd19};
      5'd10: weights = {  -10'sd9,  10'sd78, 10'sd206, -10'sd19};
      5'd11: weights = { -10'sd10,  10'sd89, 10'sd196, -10'sd19};
      5'd12: weights = { -10'sd11, 10'sd100, 10'sd186, -10'sd19};
      5'd13: weights = { -10'sd13, 10'sd111, 10'sd176, -10'sd18};
      5'd14: weights = { -10'sd14, 10'sd122, 10'sd166, -10'sd18};
      5'd15: weights = { -10'sd15, 10'sd133, 10'sd155, -10'sd17};
      5'd16: weights = { -10'sd16, 10'sd144, 10'sd144, -10'sd16};
      5'd17: weights = { -10'sd17, 10'sd155, 10'sd133, -10'sd15};
      5'd18: weights = { -10'sd18, 10'sd166, 10'sd122, -10'sd14};
      5'd19: weights = { -10'sd18, 10'sd176, 10'sd111, -10'sd13};
      5'd20: weights = { -10'sd19, 10'sd186, 10'sd100, -10'sd11};
      5'd21: weights = { -10'sd19, 10'sd196,  10'sd89, -10'sd10};
      5'd22: weights = { -10'sd19, 10'sd206,  10'sd78,  -10'sd9};
      5'd23: weights = { -10'sd19, 10'sd214,  10'sd68,  -10'sd7};
      5'd24: weights = { -10'sd18, 10'sd222,  10'sd58,  -10'sd6};
      5'd25: weights = { -10'sd17, 10'sd230,  10'sd48,  -10'sd5};
      5'd26: weights = { -10'sd16, 10'sd237,  10'sd39,  -10'sd4};
      5'd27: weights = { -10'sd14, 10'sd242,  10'sd31,  -10'sd3};
      5'd28: weights = { -10'sd12, 10'sd247,  10'sd23,  -10'sd2};
      5'd29: weights = { -10'sd10, 10'sd251,  10'sd16,  -10'sd1};
      5'd30: weights = {  -10'sd7, 10'sd253,  10'sd10,   10'sd0};
      5'd31: weights = {  -10'sd4, 10'sd256,   10'sd4,   10'sd0};
    endcase
  end

endmodule
