// Random numbers and integer helpers

  localparam real PI = 3.14159265358979323846;

  // xorshift64* streams, so that gate-level runs that reseed $urandom still see the same channel
  longint unsigned rng_state [4];

  function automatic void rng_seed(int stream, longint unsigned value);
    rng_state[stream] = value * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D + stream;
    if (rng_state[stream] == 0)
      rng_state[stream] = 64'h1234567;
  endfunction

  function automatic longint unsigned rng_next(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic real rng_uniform(int stream);
    return real'(rng_next(stream) >> 11) / 9007199254740992.0;
  endfunction

  function automatic int rng_range(int stream, int low, int high);
    return low + int'((rng_next(stream) >> 33) % longint'(high - low + 1));
  endfunction

  function automatic real rng_gauss(int stream);
    real u1;
    real u2;
    u1 = rng_uniform(stream);
    if (u1 < 1.0e-300)
      u1 = 1.0e-300;
    u2 = rng_uniform(stream);
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic int hash_int(int value);
    longint unsigned x;
    x = longint'(value) * 64'hD6E8FEB86659FD93 + 64'h9E3779B9;
    x = x ^ (x >> 32);
    x = x * 64'hD6E8FEB86659FD93;
    x = x ^ (x >> 29);
    return int'(x & 64'h7fffffff);
  endfunction

  function automatic longint clamp_l(longint value, longint limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int sat12(real value);
    int v;
    v = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (v > 2047)
      v = 2047;
    if (v < -2048)
      v = -2048;
    return v;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int n;
    n = 0;
    while (value != 0) begin
      n++;
      value = value >> 1;
    end
    return n;
  endfunction

  function automatic longint sext(longint value, int width);
    longint mask;
    mask = (64'sd1 <<< width) - 1;
    value = value & mask;
    if (value[width - 1])
      value = value - (64'sd1 <<< width);
    return value;
  endfunction

  function automatic real wrap_pi(real value);
    while (value > PI)
      value = value - 2.0 * PI;
    while (value < -PI)
      value = value + 2.0 * PI;
    return value;
  endfunction

  function automatic real abs_r(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Gain g as M 2^-S with M in 128..255
  function automatic int gain_field(real g);
    int s;
    int m;
    s = 0;
    while (s < 31 && g * real'(64'd1 << s) < 127.5)
      s++;
    m = $rtoi(g * real'(64'd1 << s) + 0.5);
    if (m > 255)
      m = 255;
    return (s << 8) | m;
  endfunction

  // The waits on the bench's own state all take this one event, which every change that they
  // wait for triggers. Each distinct wait expression would add a trigger and a scheduler that the
  // simulator visits in every evaluation pass.
  event state_changed;

  // Edge waits
  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge clk_cfg);
  endtask
