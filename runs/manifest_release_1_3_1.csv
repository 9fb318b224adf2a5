file,bytes,sha256,run,commit,tree,source,against_previous
lnk_lane/lnk_lane.gds,21901906,6ce212513c78e4f935d7651d4632cbf57d4750c9de9cae8d814795f5c0de0f24,release-1.3.1,ff9a75f,not checked,build/lnk_lane/6_final.gds,changed
lnk_lane/lnk_lane.lef,62593,c20292b3c01bd46253dc9ebfce00fd08f0b67c5508611c43e41e88c1ddf345f5,release-1.3.1,ff9a75f,not checked,build/lnk_lane/abstract/lnk_lane.lef,same
lnk_lane/lnk_lane_ss.lib,1159010,74987078301696bd9a83bf3224a1685b084c73f68050a79bd25fdfac4a70801f,release-1.3.1,ff9a75f,not checked,build/lnk_lane/abstract/lnk_lane_ss.lib,same
lnk_lane/lnk_lane_tt.lib,1140931,101c40463e84be31430a4a684693fa9f1bcc0e694e28ffac840a0658d7b4673f,release-1.3.1,ff9a75f,not checked,build/lnk_lane/abstract/lnk_lane_tt.lib,same
lnk_lane/lnk_lane_ff.lib,1136136,27dba2e3b9925b1d804d85e29c8bb09a61c2c5324d31fb233fd7e12215024a00,release-1.3.1,ff9a75f,not checked,build/lnk_lane/abstract/lnk_lane_ff.lib,same
lnk_lane/lnk_lane.v,1937992,74c94ed6fd9069785e314502af5ab87fa5a98033a448406aa9bb87dea736e67e,release-1.3.1,ff9a75f,not checked,build/signoff/lnk_lane/layout/final.v,same
lnk_lane/lnk_lane_nominal_rc.spef,28388846,da5523e19cf6f8c2306e355f8a9ac7d961263845ad6e71475ea80281b924f8eb,release-1.3.1,ff9a75f,not checked,build/signoff/lnk_lane/parasitics/SS.spef,changed
lnk_lane/lnk_lane.func.sdc,3318,0800094f64fdbe3d196c8f570869f2303fec6377ee4843043b59fa735e30845c,release-1.3.1,ff9a75f,not checked,constraints/lnk_lane.func.sdc,same
lnk_lane/lnk_lane.shift.sdc,1537,cc8a72424da2fe63dbb1bc9250f0bbd1f7afae3dcee1eee3f4def3bc5c98ad07,release-1.3.1,ff9a75f,not checked,constraints/lnk_lane.shift.sdc,same
lnk_top/lnk_top.gds,155311574,f8c6d627d7965f729b04b7750e0b54e304c27b5bb83b5b2a3aec7ee9be197555,release-1.3.1,ff9a75f,not checked,build/lnk_top/6_final.gds,changed
lnk_top/lnk_top.lef,355937,d497292bc15d0298e66e828275fbce070977a7be0e6698c4125b0ec4f7e2bf88,release-1.3.1,ff9a75f,not checked,build/lnk_top/abstract/lnk_top.lef,same
lnk_top/lnk_top_ss.lib,5565785,3f1e4c3b43dd195097d546cc54eb6a656ad46268b441a079c66b7de4948620eb,release-1.3.1,ff9a75f,not checked,build/lnk_top/abstract/lnk_top_ss.lib,same
lnk_top/lnk_top_tt.lib,5328901,d54d14d93f69614be608861ff87763e6859cc5809c3396b447f9b8d9b053a158,release-1.3.1,ff9a75f,not checked,build/lnk_top/abstract/lnk_top_tt.lib,same
lnk_top/lnk_top_ff.lib,5396874,2cbafbfa8d91bb688003e40b34d253511e251cc68b244eb5209d8d638357844b,release-1.3.1,ff9a75f,not checked,build/lnk_top/abstract/lnk_top_ff.lib,same
lnk_top/lnk_top.v,8684873,eb1fe7b65fa429729bf627e05f345d6ab5f755b0bcfc11d9ff5f4dd8cdb018a2,release-1.3.1,ff9a75f,not checked,build/signoff/lnk_top/layout/final.v,same
lnk_top/lnk_top_nominal_rc.spef,145986876,49f7442977f94abe9274a7fd5dadad8324e814997f0f812fd6577d07a633e99a,release-1.3.1,ff9a75f,not checked,build/signoff/lnk_top/parasitics/SS.spef,changed
lnk_top/lnk_top.func.sdc,4262,d70ca981e049b54f19fcd02076c741a2b9230acd9d6f747073b4ed7e257b19e3,release-1.3.1,ff9a75f,not checked,constraints/lnk_top.func.sdc,same
lnk_top/lnk_top.shift.sdc,4346,2935cd7a91ba6f8c5af9715d82fc8388842b4ccbc9cf6a5873bdfdbf17a1017e,release-1.3.1,ff9a75f,not checked,constraints/lnk_top.shift.sdc,same
pin_order.csv,75501,4affbbd0b7b2bb696c9ffbf5d1c72443ed957db35d327a1d9d34821e67b76689,release-1.3.1,ff9a75f,not checked,build/pin_order.csv,same
lane_sheet.csv,13872,8552d55b0fba1e9085ebb9f13b21eaa9011205bc23d7b9b7d27b8d5cce02f037,release-1.3.1,ff9a75f,not checked,build/checks/lane_sheet.csv,same
