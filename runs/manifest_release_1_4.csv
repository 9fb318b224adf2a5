file,bytes,sha256,run,commit,tree,source,against_previous
lnk_lane/lnk_lane.gds,21901906,4cf7d9ea2ea55255949890b0d8e51e160fb1cb65c553760035e335719f053a72,release-1.4,56216ac,not checked,build/lnk_lane/6_final.gds,changed
lnk_lane/lnk_lane.lef,62593,c20292b3c01bd46253dc9ebfce00fd08f0b67c5508611c43e41e88c1ddf345f5,release-1.4,56216ac,not checked,build/lnk_lane/abstract/lnk_lane.lef,same
lnk_lane/lnk_lane_ss.lib,1159010,74987078301696bd9a83bf3224a1685b084c73f68050a79bd25fdfac4a70801f,release-1.4,56216ac,not checked,build/lnk_lane/abstract/lnk_lane_ss.lib,same
lnk_lane/lnk_lane_tt.lib,1140931,101c40463e84be31430a4a684693fa9f1bcc0e694e28ffac840a0658d7b4673f,release-1.4,56216ac,not checked,build/lnk_lane/abstract/lnk_lane_tt.lib,same
lnk_lane/lnk_lane_ff.lib,1136136,27dba2e3b9925b1d804d85e29c8bb09a61c2c5324d31fb233fd7e12215024a00,release-1.4,56216ac,not checked,build/lnk_lane/abstract/lnk_lane_ff.lib,same
lnk_lane/lnk_lane.v,1937992,74c94ed6fd9069785e314502af5ab87fa5a98033a448406aa9bb87dea736e67e,release-1.4,56216ac,not checked,build/signoff/lnk_lane/layout/final.v,same
lnk_lane/lnk_lane_nominal_rc.spef,28388846,a8062047552a32abdf97ec990ae2617b9a431479369cb4ce9c68f0a70b87ed82,release-1.4,56216ac,not checked,build/signoff/lnk_lane/parasitics/SS.spef,changed
lnk_lane/lnk_lane.func.sdc,3318,0800094f64fdbe3d196c8f570869f2303fec6377ee4843043b59fa735e30845c,release-1.4,56216ac,not checked,constraints/lnk_lane.func.sdc,same
lnk_lane/lnk_lane.shift.sdc,1537,cc8a72424da2fe63dbb1bc9250f0bbd1f7afae3dcee1eee3f4def3bc5c98ad07,release-1.4,56216ac,not checked,constraints/lnk_lane.shift.sdc,same
lnk_top/lnk_top.gds,155707388,6d903a058deeaced4b092edddfa2ac3977f0fd1dd305208fc7cbd6a79133879f,release-1.4,56216ac,not checked,build/lnk_top_eco/6_final.gds,changed
lnk_top/lnk_top.lef,355937,d497292bc15d0298e66e828275fbce070977a7be0e6698c4125b0ec4f7e2bf88,release-1.4,56216ac,not checked,build/lnk_top_eco/abstract/lnk_top.lef,same
lnk_top/lnk_top_ss.lib,5565341,285b4064f3c2d6d657ec5edbdf9a673180c0cd457ea73974a7cefde58772b649,release-1.4,56216ac,not checked,build/lnk_top_eco/abstract/lnk_top_ss.lib,changed
lnk_top/lnk_top_tt.lib,5328621,0f3fa5d5230682e9ffe300e2e1f691bfb3de4e9f112005f72ae77b3df91f2bdc,release-1.4,56216ac,not checked,build/lnk_top_eco/abstract/lnk_top_tt.lib,changed
lnk_top/lnk_top_ff.lib,5396736,f51d7adf7ad79facc86ff90fa08d2121fabc26cb0123b621ebaecf96c89af44e,release-1.4,56216ac,not checked,build/lnk_top_eco/abstract/lnk_top_ff.lib,changed
lnk_top/lnk_top.v,8690487,221341bc93d85082a7fd4843fade2446c9a9046c5b8ad8ccca5a1f83ec75e42a,release-1.4,56216ac,not checked,build/signoff/lnk_top_eco/layout/final.v,changed
lnk_top/lnk_top_nominal_rc.spef,146684327,0f2cceb6e615703a572de4709716048a1bc3daa81c8d374c27cb4bcb129d8e43,release-1.4,56216ac,not checked,build/signoff/lnk_top_eco/parasitics/SS.spef,changed
lnk_top/lnk_top.func.sdc,4262,d70ca981e049b54f19fcd02076c741a2b9230acd9d6f747073b4ed7e257b19e3,release-1.4,56216ac,not checked,constraints/lnk_top.func.sdc,same
lnk_top/lnk_top.shift.sdc,4346,2935cd7a91ba6f8c5af9715d82fc8388842b4ccbc9cf6a5873bdfdbf17a1017e,release-1.4,56216ac,not checked,constraints/lnk_top.shift.sdc,same
pin_order.csv,75501,4affbbd0b7b2bb696c9ffbf5d1c72443ed957db35d327a1d9d34821e67b76689,release-1.4,56216ac,not checked,build/checks_eco/pin_order.csv,same
lane_sheet.csv,13872,94fbf9d478efff365a19e548c9cb7492830cb45640a374703d8b55378048b2b5,release-1.4,56216ac,not checked,build/checks_eco/lane_sheet.csv,changed
