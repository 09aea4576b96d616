Size of the first full synthesis
================================

The first synthesis of the complete RTL at 909 ps (commit fe0869b, ``make synth``) gave 37,885 cells, 15,515
registers and the 13 macros, with 968 clock gates. The plan estimated 46,000 to 50,000 cells at four filter taps.
``TAPS`` sets the filter size and can be 2, 3 or 4. The filter alone, synthesized by itself at each value,
had 2,660, 3,626 and 4,655 cells, so four taps gives the count nearest 50,000 and ``TAPS`` stays at 4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - u_pack
     - 5,785
   * - u_fetch
     - 5,604
   * - u_dither (four lanes and the error line)
     - 4,984
   * - u_line_buf
     - 4,865
   * - u_upsample
     - 4,581
   * - u_axi_wr
     - 3,155
   * - u_raster
     - 1,765
   * - u_skew
     - 1,709
   * - u_tile_buf
     - 1,703
   * - u_cfg_sync
     - 1,297
   * - top level (reset gating of the handshake outputs, buffers)
     - 835
   * - u_frame_ctrl
     - 812
   * - u_regs
     - 785
   * - u_rst_core, u_rst_apb, u_cg_root
     - 5
   * - total
     - 37,885

The count is below the plan's because the packer writes each lane's bursts straight into its queue slots
(about 2,000 flops fewer than separate burst registers) and the skew rebuilds column positions instead of
carrying them. Scan, the clock tree, hold buffers at the macro inputs and timing repair add to it after placement;
the run table gives those counts as the layout proceeds. 2.16% of the cells are SLVT.
