file,bytes,sha256,run,commit,tree,source,against_previous
lnk_lane/lnk_lane.gds,21471066,450798021eb6ef861c1688e06e5841760adb36f8dd583fb327c09cba13ab1944,release-1.2,80c2fc4,not checked,build/lnk_lane/6_final.gds,changed
lnk_lane/lnk_lane.lef,62593,c20292b3c01bd46253dc9ebfce00fd08f0b67c5508611c43e41e88c1ddf345f5,release-1.2,80c2fc4,not checked,build/lnk_lane/abstract/lnk_lane.lef,same
lnk_lane/lnk_lane_ss.lib,1149249,a4eb3293cfa138ba7d2f411c64c893b52cc7cec2567fc148b82a0c660b5a4e6b,release-1.2,80c2fc4,not checked,build/lnk_lane/abstract/lnk_lane_ss.lib,same
lnk_lane/lnk_lane_tt.lib,1136086,173555f54928dd6c463336b234701591becd3179331b80510d7dd243c0846e09,release-1.2,80c2fc4,not checked,build/lnk_lane/abstract/lnk_lane_tt.lib,same
lnk_lane/lnk_lane_ff.lib,1133649,1b9a979a824aabc177e8a6ceb53af4521ca6af8dcc9a8f12c027a8d09ea1f2e2,release-1.2,80c2fc4,not checked,build/lnk_lane/abstract/lnk_lane_ff.lib,same
lnk_lane/lnk_lane.v,1922019,3c4878c45db540f9234a8be260599f1407358de1412bedcb31a53a8bc3893147,release-1.2,80c2fc4,not checked,build/signoff/lnk_lane/layout/final.v,same
lnk_lane/lnk_lane_nominal_rc.spef,27611126,48936e8940b989d07c6e70e8cf91e5a007af8766e4473496ce2d9f8301728d47,release-1.2,80c2fc4,not checked,build/signoff/lnk_lane/parasitics/SS.spef,changed
lnk_lane/lnk_lane.func.sdc,3318,0800094f64fdbe3d196c8f570869f2303fec6377ee4843043b59fa735e30845c,release-1.2,80c2fc4,not checked,constraints/lnk_lane.func.sdc,same
lnk_lane/lnk_lane.shift.sdc,1537,cc8a72424da2fe63dbb1bc9250f0bbd1f7afae3dcee1eee3f4def3bc5c98ad07,release-1.2,80c2fc4,not checked,constraints/lnk_lane.shift.sdc,same
lnk_top/lnk_top.gds,166446114,fe9d775ba1c26777a1198e631d975bd62208a5d9dbee506867c792d5dbd4ce50,release-1.2,80c2fc4,not checked,build/lnk_top_eco/6_final.gds,changed
lnk_top/lnk_top.lef,355937,d497292bc15d0298e66e828275fbce070977a7be0e6698c4125b0ec4f7e2bf88,release-1.2,80c2fc4,not checked,build/lnk_top_eco/abstract/lnk_top.lef,same
lnk_top/lnk_top_ss.lib,5513741,e8bd007b250fe3b4d44594f985cb422d7075fecd37df8d3f40164d70e1ca549e,release-1.2,80c2fc4,not checked,build/lnk_top_eco/abstract/lnk_top_ss.lib,changed
lnk_top/lnk_top_tt.lib,5286945,85ed6f314e4e999545e5352061f20bd1597bbcc1300ff2f34ff7375a1f55155c,release-1.2,80c2fc4,not checked,build/lnk_top_eco/abstract/lnk_top_tt.lib,changed
lnk_top/lnk_top_ff.lib,5372266,5e099ce12bd6cc377a9b5f92d8e05f540478de5be56f020fc52ea5fc99e471e4,release-1.2,80c2fc4,not checked,build/lnk_top_eco/abstract/lnk_top_ff.lib,changed
lnk_top/lnk_top.v,8556408,fcb05d984c411566d2cfc7909477e51fc4a60b171dca84939e50570e9ceda4ff,release-1.2,80c2fc4,not checked,build/signoff/lnk_top_eco/layout/final.v,changed
lnk_top/lnk_top_nominal_rc.spef,142163834,e6237913c28b3377d1a655b59f5e57dcff07fd09a389ed3d1c682471fdc7b4f8,release-1.2,80c2fc4,not checked,build/signoff/lnk_top_eco/parasitics/SS.spef,changed
lnk_top/lnk_top.func.sdc,4262,d70ca981e049b54f19fcd02076c741a2b9230acd9d6f747073b4ed7e257b19e3,release-1.2,80c2fc4,not checked,constraints/lnk_top.func.sdc,same
lnk_top/lnk_top.shift.sdc,4346,2935cd7a91ba6f8c5af9715d82fc8388842b4ccbc9cf6a5873bdfdbf17a1017e,release-1.2,80c2fc4,not checked,constraints/lnk_top.shift.sdc,same
pin_order.csv,75501,4affbbd0b7b2bb696c9ffbf5d1c72443ed957db35d327a1d9d34821e67b76689,release-1.2,80c2fc4,not checked,build/pin_order.csv,same
lane_sheet.csv,13871,e37411e767ac80bb9a5db6dbddb8eb7420ade9199ef53bd0f3f2f69cf1de7d2e,release-1.2,80c2fc4,not checked,build/checks_eco/lane_sheet.csv,changed
