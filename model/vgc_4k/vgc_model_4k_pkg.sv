package vgc_model_4k_pkg;

  import vgc_model_pkg::*;

  // frames up to 3840 x 2160
  localparam layout_t LAYOUT_4K = '{
    grid_columns: 30,
    grid_rows: 17,
    max_width: 3840,
    max_height: 2160,
    store_words: 512,
    level0_stride: 30,
    level1_stride: 15,
    level2_stride: 8,
    level3_stride: 4,
    level2_base: 135,
    level3_base: 175,
    sum_base: 187,
    id_value: 32'h5647_4B03
  };

endpackage
