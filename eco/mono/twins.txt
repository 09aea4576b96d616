# New register of revision B and the register of the dither enable beside which it stands
u_regs.mono u_regs.dither_en
u_cfg_sync.committed[296] u_cfg_sync.committed[64]
u_cfg_sync.cfg_pending[296] u_cfg_sync.cfg_pending[64]
u_frame_ctrl.cfg_active[296] u_frame_ctrl.cfg_active[64]
u_dither.mono u_dither.dither_en
