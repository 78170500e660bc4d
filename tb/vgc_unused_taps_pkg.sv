package vgc_unused_taps_pkg;

  import vgc_model_pkg::*;
  import vgc_tb_pkg::*;
  import vgc_env_pkg::*;

  // levels 1 and 2 of this grid have two rows, and level 1 two tiles a strip
  localparam int UNUSED_TAPS_COLUMNS = 16;
  localparam int UNUSED_TAPS_ROWS = 4;

  // a START with every bit of taps 169 to 171 set, which the estimate must
  // ignore. The lanes' coefficient registers hold tap 169 in the cycles
  // without a tap after the kernel taps of levels 1 to 3, so a product taken
  // in one of those cycles shows in the recombination sums
  task automatic unused_taps(vgc_env env);
    scene grid;
    grid = new(SCENE_NATURAL, env.seed + 41);
    env.configure_zone0(128 * UNUSED_TAPS_COLUMNS, 128 * UNUSED_TAPS_ROWS, 64);
    env.program_kernels(KERNEL_GLARE, env.seed, 4'hF, 5'h01);

    for (int l = 0; l < LEVELS; l++)
      for (int z = 0; z < ZONES; z++)
        for (int q = 1; q < 4; q++)
          env.write_check(WINDOW_KERNEL + 17'(4096 * l + 16 * (KERNEL_WORDS * z + KERNEL_WORDS - 1) + 4 * q),
                          32'hFFFF_FFFF);

    env.preload_level0(grid, UNUSED_TAPS_COLUMNS, UNUSED_TAPS_ROWS);
    env.write_register(REG_START, 32'd1);
    env.finish_work();
    env.check_work_results();
  endtask

endpackage
