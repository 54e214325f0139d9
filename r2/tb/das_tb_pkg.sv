package das_tb_pkg;

  localparam int CHANNELS = 4;
  localparam int SAMPLES_MAX = 4096;
  localparam int CODE_WORDS = 512;
  localparam int TRACE_BEATS = 514;
  localparam int TRACES_MAX = 8;
  localparam int LAGS = 1024;
  localparam int FIFO_DEPTH = 8;
  localparam int OVERFLOW_BIT = 12;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CONTROL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;
  localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h00C;
  localparam logic [12:0] ADDR_SAMPLE_INDEX = 13'h010;
  localparam logic [12:0] ADDR_CODE = 13'h1000;

  localparam logic [31:0] ID_VALUE = `DAS_ID_VALUE;
  localparam logic [31:0] SCALE_RESET = 32'h03FF_03FF;
  localparam logic [31:0] SCALE_MASK = 32'h03FF_03FF;

  function automatic logic [12:0] addr_scale(int k);
    return 13'h100 + 13'(32 * k);
  endfunction

  function automatic logic [12:0] addr_freq(int k);
    return 13'h104 + 13'(32 * k);
  endfunction

  function automatic logic [12:0] addr_traces(int k);
    return 13'h108 + 13'(32 * k);
  endfunction

  function automatic logic [12:0] addr_drops(int k);
    return 13'h10C + 13'(32 * k);
  endfunction

  // low half holds bins w, high half bins w + 512
  function automatic logic [12:0] addr_code(int word, int half);
    return ADDR_CODE + 13'(8 * word + 4 * half);
  endfunction

  // trace stream fields
  function automatic int start_index(int channel, int number);
    return (128 * channel + 512 * number) % LAGS;
  endfunction

  function automatic logic [63:0] header_beat(int channel, int number);
    return {4'hA, 2'b00, 2'(channel), 8'h00, 16'(number), 22'h0, 10'(start_index(channel, number))};
  endfunction

  function automatic logic [63:0] trailer_beat(int channel, int number, logic [2:0] flags);
    return {4'h5, 2'b00, 2'(channel), 8'h00, 16'(number), 29'h0, flags};
  endfunction

  // n of the sample_first that starts trace j of channel k
  function automatic int first_sample(int channel, int number);
    return 128 * channel + 512 * number;
  endfunction

  // highest sequence number started once samples 0 to count-1 have been popped
  function automatic int last_started(int channel, int count);
    if (count <= first_sample(channel, 2)) return 1;
    return (count - 1 - 128 * channel) / 512;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic longint magnitude(logic [31:0] lag);
    longint re;
    longint im;
    re = longint'($signed(lag[15:0]));
    im = longint'($signed(lag[31:16]));
    return re * re + im * im;
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

endpackage
