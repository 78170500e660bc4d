package vgc_tb_pkg;

  import vgc_model_pkg::*;

  // well-mixed hash of two words
  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned x;
    x = a * 32'h9E37_79B1 + b * 32'h85EB_CA6B + 32'h7F4A_7C15;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  typedef enum int {
    SCENE_NATURAL,
    SCENE_UNIFORM,
    SCENE_NOISE,
    SCENE_BLOCK
  } scene_kind_e;

  // a scene gives each pixel from its coordinates, so frames need no storage
  class scene;
    scene_kind_e kind;
    int unsigned seed;
    int level [3];
    int slope_x [3];
    int slope_y [3];
    int spots;
    int spot_x [4];
    int spot_y [4];
    int spot_radius [4];
    int noise_bits;

    function new(scene_kind_e kind, int unsigned seed);
      this.kind = kind;
      this.seed = seed;
      for (int c = 0; c < 3; c++) begin
        level[c] = 2000 + int'(mix(seed, c) % 20000);
        slope_x[c] = int'(mix(seed, c + 3) % 9) - 4;
        slope_y[c] = int'(mix(seed, c + 6) % 9) - 4;
      end
      spots = 1 + int'(mix(seed, 9) % 4);
      for (int i = 0; i < 4; i++) begin
        spot_x[i] = int'(mix(seed, 10 + i) % 1024);
        spot_y[i] = int'(mix(seed, 20 + i) % 512);
        spot_radius[i] = 8 + int'(mix(seed, 30 + i) % 60);
      end
      noise_bits = 8;
    endfunction

    function logic [15:0] pixel(int px, int py, int channel);
      int value;
      case (kind)
        SCENE_UNIFORM:
          value = level[channel];
        SCENE_NOISE:
          value = int'(mix(mix(seed, px), py * 3 + channel) & 32'hFFFF);
        SCENE_BLOCK:
          value = (px >= spot_x[0] && px < spot_x[0] + 128 && py >= spot_y[0] && py < spot_y[0] + 128) ? 65535 : level[channel] / 16;
        default: begin
          value = level[channel] + slope_x[channel] * px + slope_y[channel] * py;
          value += int'(mix(mix(seed, px), py * 3 + channel) & ((1 << noise_bits) - 1));
          for (int i = 0; i < spots; i++) begin
            int dx;
            int dy;
            dx = px - spot_x[i];
            dy = py - spot_y[i];
            if (dx * dx + dy * dy < spot_radius[i] * spot_radius[i])
              value = 65535;
          end
        end
      endcase
      if (value < 0)
        value = 0;
      if (value > 65535)
        value = 65535;
      return value[15:0];
    endfunction

    function logic [95:0] beat(int beat_index, int line);
      logic [95:0] data;
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 3; c++)
          data[48 * p + 16 * c +: 16] = pixel(2 * beat_index + p, line, c);
      return data;
    endfunction

    // a level-0 grid of the same kind, for preloading the store
    function int mean(int bx, int by, int channel);
      int value;
      case (kind)
        SCENE_UNIFORM:
          value = level[channel] >> 3;
        SCENE_NOISE:
          value = int'(mix(mix(seed, bx + 7777), by * 3 + channel) & 32'h1FFF);
        default: begin
          value = (level[channel] >> 3) + 12 * slope_x[channel] * bx + 12 * slope_y[channel] * by;
          value += int'(mix(mix(seed, bx), by * 3 + channel) & 32'hFF);
          for (int i = 0; i < spots; i++)
            if (bx == spot_x[i] % layout.grid_columns && by == spot_y[i] % layout.grid_rows)
              value = 8191;
        end
      endcase
      if (value < 0)
        value = 0;
      if (value > 8191)
        value = 8191;
      return value;
    endfunction
  endclass

  typedef enum int {
    KERNEL_GLARE,
    KERNEL_WIDE,
    KERNEL_CENTRE,
    KERNEL_ZERO
  } kernel_kind_e;

  // taps of one level and zone: a centre-weighted spread, with some noise
  function automatic logic [29:0] kernel_tap(kernel_kind_e kind, int unsigned seed, int level, int zone,
                                             int ky, int kx);
    logic [29:0] tap;
    int radius2;
    radius2 = (ky - 6) * (ky - 6) + (kx - 6) * (kx - 6);
    for (int c = 0; c < 3; c++) begin
      int coefficient;
      int unsigned random;
      random = mix(mix(seed, level * 8 + zone), (13 * ky + kx) * 3 + c);
      case (kind)
        KERNEL_WIDE:
          coefficient = int'(random % 1024);
        KERNEL_CENTRE:
          coefficient = (radius2 == 0) ? 256 + 64 * zone + 16 * c : 0;
        KERNEL_ZERO:
          coefficient = 0;
        default: begin
          int peak;
          peak = 8 + 4 * zone + 2 * level + int'(mix(seed, level * 8 + zone + 100 * c) % 16);
          coefficient = (peak * 2) / (16 + radius2) + ((random % 4 == 0) ? 1 : 0);
        end
      endcase
      tap[10 * c +: 10] = coefficient[9:0];
    end
    return tap;
  endfunction

endpackage
