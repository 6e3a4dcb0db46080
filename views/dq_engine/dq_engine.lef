VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dq_engine
  FOREIGN dq_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 235.872 BY 43.2 ;
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 26.4 235.872 26.424 ;
    END
  END cfg_enable
  PIN cfg_scale_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 28.224 235.872 28.248 ;
    END
  END cfg_scale_data[0]
  PIN cfg_scale_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 29.568 235.872 29.592 ;
    END
  END cfg_scale_data[10]
  PIN cfg_scale_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 30.528 235.872 30.552 ;
    END
  END cfg_scale_data[11]
  PIN cfg_scale_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 29.76 235.872 29.784 ;
    END
  END cfg_scale_data[12]
  PIN cfg_scale_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 31.872 235.872 31.896 ;
    END
  END cfg_scale_data[13]
  PIN cfg_scale_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 30.816 235.872 30.84 ;
    END
  END cfg_scale_data[14]
  PIN cfg_scale_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 33.12 235.872 33.144 ;
    END
  END cfg_scale_data[15]
  PIN cfg_scale_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 25.536 235.872 25.56 ;
    END
  END cfg_scale_data[1]
  PIN cfg_scale_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 25.152 235.872 25.176 ;
    END
  END cfg_scale_data[2]
  PIN cfg_scale_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 25.92 235.872 25.944 ;
    END
  END cfg_scale_data[3]
  PIN cfg_scale_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 28.032 235.872 28.056 ;
    END
  END cfg_scale_data[4]
  PIN cfg_scale_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 25.824 235.872 25.848 ;
    END
  END cfg_scale_data[5]
  PIN cfg_scale_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 26.88 235.872 26.904 ;
    END
  END cfg_scale_data[6]
  PIN cfg_scale_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 29.472 235.872 29.496 ;
    END
  END cfg_scale_data[7]
  PIN cfg_scale_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 26.976 235.872 27 ;
    END
  END cfg_scale_data[8]
  PIN cfg_scale_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 32.832 235.872 32.856 ;
    END
  END cfg_scale_data[9]
  PIN cfg_scale_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 30.72 235.872 30.744 ;
    END
  END cfg_scale_index[0]
  PIN cfg_scale_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 31.968 235.872 31.992 ;
    END
  END cfg_scale_index[1]
  PIN cfg_scale_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 31.776 235.872 31.8 ;
    END
  END cfg_scale_index[2]
  PIN cfg_scale_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 28.8 235.872 28.824 ;
    END
  END cfg_scale_we
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 19.968 235.872 19.992 ;
    END
  END clk_core
  PIN coef_comp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.816 0.084 18.84 ;
    END
  END coef_comp[0]
  PIN coef_comp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.72 0.084 18.744 ;
    END
  END coef_comp[1]
  PIN coef_ctx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.168 0.084 27.192 ;
    END
  END coef_ctx
  PIN coef_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.168 0.084 15.192 ;
    END
  END coef_data[0]
  PIN coef_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.184 0.084 17.208 ;
    END
  END coef_data[10]
  PIN coef_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.568 0.084 17.592 ;
    END
  END coef_data[11]
  PIN coef_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.432 0.084 18.456 ;
    END
  END coef_data[12]
  PIN coef_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.2 0.084 19.224 ;
    END
  END coef_data[13]
  PIN coef_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.24 0.084 18.264 ;
    END
  END coef_data[14]
  PIN coef_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.512 0.084 16.536 ;
    END
  END coef_data[15]
  PIN coef_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.88 0.084 14.904 ;
    END
  END coef_data[1]
  PIN coef_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.784 0.084 14.808 ;
    END
  END coef_data[2]
  PIN coef_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.456 0.084 15.48 ;
    END
  END coef_data[3]
  PIN coef_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.688 0.084 14.712 ;
    END
  END coef_data[4]
  PIN coef_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.128 0.084 16.152 ;
    END
  END coef_data[5]
  PIN coef_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.472 0.084 17.496 ;
    END
  END coef_data[6]
  PIN coef_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.376 0.084 17.4 ;
    END
  END coef_data[7]
  PIN coef_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.528 0.084 18.552 ;
    END
  END coef_data[8]
  PIN coef_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.28 0.084 17.304 ;
    END
  END coef_data[9]
  PIN coef_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.536 0.084 25.56 ;
    END
  END coef_first
  PIN coef_last[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.96 0.084 24.984 ;
    END
  END coef_last[0]
  PIN coef_last[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.44 0.084 25.464 ;
    END
  END coef_last[1]
  PIN coef_last[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.768 0.084 24.792 ;
    END
  END coef_last[2]
  PIN coef_last[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.864 0.084 24.888 ;
    END
  END coef_last[3]
  PIN coef_last[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.672 0.084 24.696 ;
    END
  END coef_last[4]
  PIN coef_last[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.084 23.64 ;
    END
  END coef_last[5]
  PIN coef_last[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.52 0.084 23.544 ;
    END
  END coef_last[6]
  PIN coef_last[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.136 0.084 23.16 ;
    END
  END coef_last[7]
  PIN coef_last[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.752 0.084 22.776 ;
    END
  END coef_last[8]
  PIN coef_last[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.576 0.084 24.6 ;
    END
  END coef_last[9]
  PIN coef_qp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.944 0.084 22.968 ;
    END
  END coef_qp[0]
  PIN coef_qp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.04 0.084 23.064 ;
    END
  END coef_qp[1]
  PIN coef_qp[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.368 0.084 22.392 ;
    END
  END coef_qp[2]
  PIN coef_qp[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.888 0.084 21.912 ;
    END
  END coef_qp[3]
  PIN coef_qp[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.848 0.084 22.872 ;
    END
  END coef_qp[4]
  PIN coef_qp[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.696 0.084 21.72 ;
    END
  END coef_qp[5]
  PIN coef_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.728 0.084 25.752 ;
    END
  END coef_ready
  PIN coef_size[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.336 0.084 42.36 ;
    END
  END coef_size[0]
  PIN coef_size[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.24 0.084 42.264 ;
    END
  END coef_size[1]
  PIN coef_size[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.6 0.084 21.624 ;
    END
  END coef_size[2]
  PIN coef_size[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.792 0.084 21.816 ;
    END
  END coef_size[3]
  PIN coef_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.084 25.656 ;
    END
  END coef_valid
  PIN ctx_load_start[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 28.608 235.872 28.632 ;
    END
  END ctx_load_start[0]
  PIN ctx_load_start[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 28.416 235.872 28.44 ;
    END
  END ctx_load_start[1]
  PIN ctx_loading[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 27.072 235.872 27.096 ;
    END
  END ctx_loading[0]
  PIN ctx_loading[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 27.168 235.872 27.192 ;
    END
  END ctx_loading[1]
  PIN lam_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 16.032 235.872 16.056 ;
    END
  END lam_data[0]
  PIN lam_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 11.904 235.872 11.928 ;
    END
  END lam_data[10]
  PIN lam_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 11.328 235.872 11.352 ;
    END
  END lam_data[11]
  PIN lam_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 10.656 235.872 10.68 ;
    END
  END lam_data[12]
  PIN lam_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 11.136 235.872 11.16 ;
    END
  END lam_data[13]
  PIN lam_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 10.464 235.872 10.488 ;
    END
  END lam_data[14]
  PIN lam_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 10.272 235.872 10.296 ;
    END
  END lam_data[15]
  PIN lam_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 15.36 235.872 15.384 ;
    END
  END lam_data[1]
  PIN lam_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 15.168 235.872 15.192 ;
    END
  END lam_data[2]
  PIN lam_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 14.112 235.872 14.136 ;
    END
  END lam_data[3]
  PIN lam_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 13.728 235.872 13.752 ;
    END
  END lam_data[4]
  PIN lam_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 14.208 235.872 14.232 ;
    END
  END lam_data[5]
  PIN lam_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 12.96 235.872 12.984 ;
    END
  END lam_data[6]
  PIN lam_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 12.096 235.872 12.12 ;
    END
  END lam_data[7]
  PIN lam_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 12.384 235.872 12.408 ;
    END
  END lam_data[8]
  PIN lam_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 13.44 235.872 13.464 ;
    END
  END lam_data[9]
  PIN lam_qp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 26.112 235.872 26.136 ;
    END
  END lam_qp[0]
  PIN lam_qp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.752 235.872 22.776 ;
    END
  END lam_qp[1]
  PIN lam_qp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.656 235.872 22.68 ;
    END
  END lam_qp[2]
  PIN lam_qp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.464 235.872 22.488 ;
    END
  END lam_qp[3]
  PIN lam_qp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.848 235.872 22.872 ;
    END
  END lam_qp[4]
  PIN lam_qp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.944 235.872 22.968 ;
    END
  END lam_qp[5]
  PIN lam_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 23.136 235.872 23.16 ;
    END
  END lam_req
  PIN lvl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 4.896 235.872 4.92 ;
    END
  END lvl_data[0]
  PIN lvl_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.856 235.872 5.88 ;
    END
  END lvl_data[10]
  PIN lvl_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 6.048 235.872 6.072 ;
    END
  END lvl_data[11]
  PIN lvl_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 7.104 235.872 7.128 ;
    END
  END lvl_data[12]
  PIN lvl_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 7.008 235.872 7.032 ;
    END
  END lvl_data[13]
  PIN lvl_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 7.2 235.872 7.224 ;
    END
  END lvl_data[14]
  PIN lvl_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 6.24 235.872 6.264 ;
    END
  END lvl_data[15]
  PIN lvl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.088 235.872 5.112 ;
    END
  END lvl_data[1]
  PIN lvl_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.472 235.872 5.496 ;
    END
  END lvl_data[2]
  PIN lvl_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 4.8 235.872 4.824 ;
    END
  END lvl_data[3]
  PIN lvl_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 4.992 235.872 5.016 ;
    END
  END lvl_data[4]
  PIN lvl_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 6.528 235.872 6.552 ;
    END
  END lvl_data[5]
  PIN lvl_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.76 235.872 5.784 ;
    END
  END lvl_data[6]
  PIN lvl_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.664 235.872 5.688 ;
    END
  END lvl_data[7]
  PIN lvl_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.568 235.872 5.592 ;
    END
  END lvl_data[8]
  PIN lvl_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 5.952 235.872 5.976 ;
    END
  END lvl_data[9]
  PIN lvl_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 31.68 235.872 31.704 ;
    END
  END lvl_first
  PIN lvl_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 30.624 235.872 30.648 ;
    END
  END lvl_last
  PIN lvl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 29.184 235.872 29.208 ;
    END
  END lvl_valid
  PIN pass_buf
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 29.088 235.872 29.112 ;
    END
  END pass_buf
  PIN pass_done
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 27.84 235.872 27.864 ;
    END
  END pass_done
  PIN pass_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 27.552 235.872 27.576 ;
    END
  END pass_req
  PIN pass_req_buf
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 27.264 235.872 27.288 ;
    END
  END pass_req_buf
  PIN proto_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 26.016 235.872 26.04 ;
    END
  END proto_error
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 26.592 235.872 26.616 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 0.96 235.872 0.984 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 0.768 235.872 0.792 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 0.864 235.872 0.888 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.056 235.872 1.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.152 235.872 1.176 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.568 235.872 41.592 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 42.048 235.872 42.072 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 42.144 235.872 42.168 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.168 235.872 39.192 ;
    END
  END scan_out[3]
  PIN tbl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.376 235.872 41.4 ;
    END
  END tbl_data[0]
  PIN tbl_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.224 235.872 40.248 ;
    END
  END tbl_data[10]
  PIN tbl_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.608 235.872 40.632 ;
    END
  END tbl_data[11]
  PIN tbl_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.264 235.872 39.288 ;
    END
  END tbl_data[12]
  PIN tbl_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 34.752 235.872 34.776 ;
    END
  END tbl_data[13]
  PIN tbl_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 34.272 235.872 34.296 ;
    END
  END tbl_data[14]
  PIN tbl_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.248 235.872 1.272 ;
    END
  END tbl_data[15]
  PIN tbl_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.952 235.872 41.976 ;
    END
  END tbl_data[16]
  PIN tbl_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.76 235.872 41.784 ;
    END
  END tbl_data[17]
  PIN tbl_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.088 235.872 41.112 ;
    END
  END tbl_data[18]
  PIN tbl_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.552 235.872 39.576 ;
    END
  END tbl_data[19]
  PIN tbl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 42.336 235.872 42.36 ;
    END
  END tbl_data[1]
  PIN tbl_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.36 235.872 39.384 ;
    END
  END tbl_data[20]
  PIN tbl_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 34.56 235.872 34.584 ;
    END
  END tbl_data[21]
  PIN tbl_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 34.176 235.872 34.2 ;
    END
  END tbl_data[22]
  PIN tbl_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.344 235.872 1.368 ;
    END
  END tbl_data[23]
  PIN tbl_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.896 235.872 40.92 ;
    END
  END tbl_data[24]
  PIN tbl_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.8 235.872 40.824 ;
    END
  END tbl_data[25]
  PIN tbl_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.648 235.872 39.672 ;
    END
  END tbl_data[26]
  PIN tbl_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.456 235.872 39.48 ;
    END
  END tbl_data[27]
  PIN tbl_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.744 235.872 39.768 ;
    END
  END tbl_data[28]
  PIN tbl_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.704 235.872 40.728 ;
    END
  END tbl_data[29]
  PIN tbl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.032 235.872 40.056 ;
    END
  END tbl_data[2]
  PIN tbl_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.416 235.872 40.44 ;
    END
  END tbl_data[30]
  PIN tbl_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.44 235.872 1.464 ;
    END
  END tbl_data[31]
  PIN tbl_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.856 235.872 41.88 ;
    END
  END tbl_data[32]
  PIN tbl_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.992 235.872 41.016 ;
    END
  END tbl_data[33]
  PIN tbl_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.512 235.872 40.536 ;
    END
  END tbl_data[34]
  PIN tbl_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.128 235.872 40.152 ;
    END
  END tbl_data[35]
  PIN tbl_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.184 235.872 41.208 ;
    END
  END tbl_data[36]
  PIN tbl_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.472 235.872 41.496 ;
    END
  END tbl_data[37]
  PIN tbl_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.84 235.872 39.864 ;
    END
  END tbl_data[38]
  PIN tbl_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.536 235.872 1.56 ;
    END
  END tbl_data[39]
  PIN tbl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 42.24 235.872 42.264 ;
    END
  END tbl_data[3]
  PIN tbl_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.664 235.872 41.688 ;
    END
  END tbl_data[40]
  PIN tbl_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 41.28 235.872 41.304 ;
    END
  END tbl_data[41]
  PIN tbl_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.936 235.872 39.96 ;
    END
  END tbl_data[42]
  PIN tbl_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 40.32 235.872 40.344 ;
    END
  END tbl_data[43]
  PIN tbl_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 37.632 235.872 37.656 ;
    END
  END tbl_data[44]
  PIN tbl_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 36.864 235.872 36.888 ;
    END
  END tbl_data[45]
  PIN tbl_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 35.04 235.872 35.064 ;
    END
  END tbl_data[46]
  PIN tbl_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.632 235.872 1.656 ;
    END
  END tbl_data[47]
  PIN tbl_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 37.92 235.872 37.944 ;
    END
  END tbl_data[48]
  PIN tbl_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.784 235.872 38.808 ;
    END
  END tbl_data[49]
  PIN tbl_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 39.072 235.872 39.096 ;
    END
  END tbl_data[4]
  PIN tbl_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.688 235.872 38.712 ;
    END
  END tbl_data[50]
  PIN tbl_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.88 235.872 38.904 ;
    END
  END tbl_data[51]
  PIN tbl_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.208 235.872 38.232 ;
    END
  END tbl_data[52]
  PIN tbl_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 37.056 235.872 37.08 ;
    END
  END tbl_data[53]
  PIN tbl_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 34.944 235.872 34.968 ;
    END
  END tbl_data[54]
  PIN tbl_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.728 235.872 1.752 ;
    END
  END tbl_data[55]
  PIN tbl_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.592 235.872 38.616 ;
    END
  END tbl_data[56]
  PIN tbl_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.496 235.872 38.52 ;
    END
  END tbl_data[57]
  PIN tbl_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.4 235.872 38.424 ;
    END
  END tbl_data[58]
  PIN tbl_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.976 235.872 39 ;
    END
  END tbl_data[59]
  PIN tbl_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.304 235.872 38.328 ;
    END
  END tbl_data[5]
  PIN tbl_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.016 235.872 38.04 ;
    END
  END tbl_data[60]
  PIN tbl_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 37.44 235.872 37.464 ;
    END
  END tbl_data[61]
  PIN tbl_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 34.848 235.872 34.872 ;
    END
  END tbl_data[62]
  PIN tbl_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.824 235.872 1.848 ;
    END
  END tbl_data[63]
  PIN tbl_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 38.112 235.872 38.136 ;
    END
  END tbl_data[6]
  PIN tbl_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 1.92 235.872 1.944 ;
    END
  END tbl_data[7]
  PIN tbl_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 37.824 235.872 37.848 ;
    END
  END tbl_data[8]
  PIN tbl_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 37.728 235.872 37.752 ;
    END
  END tbl_data[9]
  PIN tbl_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 24.288 235.872 24.312 ;
    END
  END tbl_row[0]
  PIN tbl_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 24.192 235.872 24.216 ;
    END
  END tbl_row[1]
  PIN tbl_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 23.232 235.872 23.256 ;
    END
  END tbl_row[2]
  PIN tbl_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 23.328 235.872 23.352 ;
    END
  END tbl_row[3]
  PIN tbl_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.272 235.872 22.296 ;
    END
  END tbl_row[4]
  PIN tbl_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.176 235.872 22.2 ;
    END
  END tbl_row[5]
  PIN tbl_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 22.08 235.872 22.104 ;
    END
  END tbl_row[6]
  PIN tbl_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  235.788 21.888 235.872 21.912 ;
    END
  END tbl_we
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 38.709 235.332 38.997 ;
        RECT  0.54 33.309 235.332 33.597 ;
        RECT  0.54 27.909 235.332 28.197 ;
        RECT  0.54 22.509 235.332 22.797 ;
        RECT  0.54 17.109 235.332 17.397 ;
        RECT  0.54 11.709 235.332 11.997 ;
        RECT  0.54 6.309 235.332 6.597 ;
        RECT  0.54 0.909 235.332 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 39.093 235.332 39.381 ;
        RECT  0.54 33.693 235.332 33.981 ;
        RECT  0.54 28.293 235.332 28.581 ;
        RECT  0.54 22.893 235.332 23.181 ;
        RECT  0.54 17.493 235.332 17.781 ;
        RECT  0.54 12.093 235.332 12.381 ;
        RECT  0.54 6.693 235.332 6.981 ;
        RECT  0.54 1.293 235.332 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 235.872 43.2 ;
    LAYER LVTP ;
     RECT  0 0 235.872 43.2 ;
    LAYER RVTN ;
     RECT  0 0 235.872 43.2 ;
    LAYER RVTP ;
     RECT  0 0 235.872 43.2 ;
    LAYER SLVTN ;
     RECT  0 0 235.872 43.2 ;
    LAYER SLVTP ;
     RECT  0 0 235.872 43.2 ;
    LAYER M1 ;
     RECT  0 0 235.872 43.2 ;
    LAYER M2 ;
     RECT  0 0 235.872 43.2 ;
    LAYER M3 ;
     RECT  0 0 235.872 43.2 ;
    LAYER M4 ;
     RECT  0 0 235.872 43.2 ;
    LAYER M5 ;
     RECT  0.54 0.54 235.332 42.66 ;
     RECT  178.416 0.133 178.44 0.371 ;
     RECT  182.4 0.277 182.424 0.467 ;
     RECT  186.384 0.229 186.408 0.467 ;
     RECT  203.76 0.517 203.784 15.587 ;
     RECT  177.408 0.421 177.432 18.851 ;
     RECT  235.728 27.061 235.752 27.395 ;
     RECT  235.68 29.077 235.704 29.315 ;
     RECT  235.824 27.349 235.848 32.099 ;
     RECT  234.288 0.517 234.408 32.423 ;
     RECT  235.728 27.541 235.752 32.483 ;
     RECT  235.776 29.269 235.8 33.635 ;
     RECT  235.68 34.933 235.704 35.171 ;
     RECT  235.776 35.125 235.8 37.571 ;
     RECT  235.632 38.355 235.656 38.443 ;
     RECT  235.728 39.349 235.752 39.531 ;
     RECT  235.728 40.275 235.752 40.363 ;
     RECT  235.68 37.525 235.704 41.075 ;
     RECT  235.632 40.437 235.656 41.507 ;
     RECT  235.728 41.525 235.752 41.613 ;
     RECT  235.584 39.605 235.608 41.699 ;
     RECT  235.728 41.781 235.752 41.891 ;
     RECT  235.728 42.003 235.752 42.091 ;
     RECT  235.68 41.89 235.704 42.179 ;
     RECT  0.78 0.517 0.9 42.683 ;
     RECT  6.18 0.517 6.3 42.683 ;
     RECT  11.58 0.517 11.7 42.683 ;
     RECT  16.98 0.517 17.1 42.683 ;
     RECT  22.38 0.517 22.5 42.683 ;
     RECT  27.78 0.517 27.9 42.683 ;
     RECT  33.18 0.517 33.3 42.683 ;
     RECT  38.58 0.517 38.7 42.683 ;
     RECT  43.98 0.517 44.1 42.683 ;
     RECT  49.38 0.517 49.5 42.683 ;
     RECT  54.78 0.517 54.9 42.683 ;
     RECT  60.18 0.517 60.3 42.683 ;
     RECT  65.58 0.517 65.7 42.683 ;
     RECT  70.98 0.517 71.1 42.683 ;
     RECT  76.38 0.517 76.5 42.683 ;
     RECT  81.78 0.517 81.9 42.683 ;
     RECT  87.18 0.517 87.3 42.683 ;
     RECT  92.58 0.517 92.7 42.683 ;
     RECT  97.98 0.517 98.1 42.683 ;
     RECT  103.38 0.517 103.5 42.683 ;
     RECT  108.78 0.517 108.9 42.683 ;
     RECT  114.18 0.517 114.3 42.683 ;
     RECT  119.58 0.517 119.7 42.683 ;
     RECT  124.98 0.517 125.1 42.683 ;
     RECT  130.38 0.517 130.5 42.683 ;
     RECT  135.78 0.517 135.9 42.683 ;
     RECT  141.18 0.517 141.3 42.683 ;
     RECT  146.58 0.517 146.7 42.683 ;
     RECT  151.98 0.517 152.1 42.683 ;
     RECT  157.38 0.517 157.5 42.683 ;
     RECT  162.78 0.517 162.9 42.683 ;
     RECT  168.18 0.517 168.3 42.683 ;
     RECT  173.58 0.517 173.7 42.683 ;
     RECT  178.98 0.517 179.1 42.683 ;
     RECT  184.38 0.517 184.5 42.683 ;
     RECT  189.78 0.517 189.9 42.683 ;
     RECT  195.18 0.909 195.3 42.683 ;
     RECT  200.58 0.909 200.7 42.683 ;
     RECT  205.98 0.517 206.1 42.683 ;
     RECT  211.38 0.517 211.5 42.683 ;
     RECT  216.78 0.517 216.9 42.683 ;
     RECT  222.18 0.909 222.3 42.683 ;
     RECT  227.58 0.909 227.7 42.683 ;
     RECT  232.98 0.909 233.1 42.683 ;
     RECT  229.92 41.029 229.944 42.755 ;
     RECT  231.264 37.522 231.288 42.899 ;
    LAYER M6 ;
     RECT  0.54 0.54 235.332 42.66 ;
     RECT  233.557 39.616 235.619 39.648 ;
     RECT  232.021 38.4 235.667 38.432 ;
     RECT  225.637 40.448 235.667 40.48 ;
     RECT  163.573 41.92 235.715 41.952 ;
     RECT  226.837 39.488 235.763 39.52 ;
     RECT  225.685 40.32 235.763 40.352 ;
     RECT  62.725 41.536 235.763 41.568 ;
     RECT  231.685 41.792 235.763 41.824 ;
     RECT  102.037 42.048 235.763 42.08 ;
  END
END dq_engine
END LIBRARY
