# Kit and macro views of a layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach tag $::env(DOF_VT_TAGS) {
  read_lef $platform/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/$macro.lef
}
