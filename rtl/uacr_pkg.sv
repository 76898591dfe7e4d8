package uacr_pkg;

  // period schedule
  localparam logic [8:0] PHASE_LAST = 9'd263;
  localparam logic [8:0] PHASE_RESULT = 9'd1;
  localparam logic [8:0] PHASE_DAC_LOAD = 9'd6;
  localparam logic [8:0] PHASE_POINTER_READ = 9'd8;
  localparam logic [8:0] PHASE_WRITE_SLOT = 9'd10;
  localparam logic [8:0] PHASE_UPDATE = 9'd128;
  localparam logic [8:0] PHASE_DISPATCH_FIRST = 9'd254;
  localparam logic [8:0] PHASE_DISPATCH_LAST = 9'd261;

  // fill pass
  localparam int FILL_WORDS = 512;
  localparam int FILL_TAIL = 4;

  // tracker limits and reset state
  localparam logic [31:0] RATE_MAX = 32'h4147_AE14;
  localparam logic [31:0] RATE_MIN = 32'h3EB8_51EC;
  localparam logic [31:0] DELAY_MIN = 32'h0020_0001;
  localparam logic [31:0] DELAY_MAX = 32'hFFC0_0000;
  localparam logic [31:0] POINTER_RESET = 32'hFFC0_0000;
  localparam logic [31:0] RATE_RESET = 32'h4000_0000;

  function automatic logic [15:0] sat16(input logic signed [47:0] value);
    logic [15:0] result;
    if (value > 48'sd32767) begin
      result = 16'h7FFF;
    end else if (value < -48'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

endpackage
