file,bytes,sha256,run,commit,tree,source
lnk_lane/lnk_lane.gds,21471066,456438fdbea2b17459a8484686b1bc8a7c5a7c92f04a3daf2b27af65151d857d,release-1.1,f19258e,not checked,build/lnk_lane/6_final.gds
lnk_lane/lnk_lane.lef,62593,c20292b3c01bd46253dc9ebfce00fd08f0b67c5508611c43e41e88c1ddf345f5,release-1.1,f19258e,not checked,build/lnk_lane/abstract/lnk_lane.lef
lnk_lane/lnk_lane_ss.lib,1149249,a4eb3293cfa138ba7d2f411c64c893b52cc7cec2567fc148b82a0c660b5a4e6b,release-1.1,f19258e,not checked,build/lnk_lane/abstract/lnk_lane_ss.lib
lnk_lane/lnk_lane_tt.lib,1136086,173555f54928dd6c463336b234701591becd3179331b80510d7dd243c0846e09,release-1.1,f19258e,not checked,build/lnk_lane/abstract/lnk_lane_tt.lib
lnk_lane/lnk_lane_ff.lib,1133649,1b9a979a824aabc177e8a6ceb53af4521ca6af8dcc9a8f12c027a8d09ea1f2e2,release-1.1,f19258e,not checked,build/lnk_lane/abstract/lnk_lane_ff.lib
lnk_lane/lnk_lane.v,1922019,3c4878c45db540f9234a8be260599f1407358de1412bedcb31a53a8bc3893147,release-1.1,f19258e,not checked,build/signoff/lnk_lane/layout/final.v
lnk_lane/lnk_lane_nominal_rc.spef,27611126,11504cccb223b56420bf74034c7226720f3efe05e98db331b260273a5d07a6ea,release-1.1,f19258e,not checked,build/signoff/lnk_lane/parasitics/SS.spef
lnk_lane/lnk_lane.func.sdc,3318,0800094f64fdbe3d196c8f570869f2303fec6377ee4843043b59fa735e30845c,release-1.1,f19258e,not checked,constraints/lnk_lane.func.sdc
lnk_lane/lnk_lane.shift.sdc,1537,cc8a72424da2fe63dbb1bc9250f0bbd1f7afae3dcee1eee3f4def3bc5c98ad07,release-1.1,f19258e,not checked,constraints/lnk_lane.shift.sdc
lnk_top/lnk_top.gds,166255026,cd9eb868a056f956334d62e7f203a6a8bf18bfc117525a088d1582818f19f0b0,release-1.1,f19258e,not checked,build/lnk_top/6_final.gds
lnk_top/lnk_top.lef,355937,d497292bc15d0298e66e828275fbce070977a7be0e6698c4125b0ec4f7e2bf88,release-1.1,f19258e,not checked,build/lnk_top/abstract/lnk_top.lef
lnk_top/lnk_top_ss.lib,5636923,6d8e92c7abbf8ec5015f0b06efc0d51d8f5a85f0c793436b225d0b1d33a2179f,release-1.1,f19258e,not checked,build/lnk_top/abstract/lnk_top_ss.lib
lnk_top/lnk_top_tt.lib,5388006,b4c09a9fa52db0326495e702393a6a88d1a2a1e0c70a915bc954ba3379d16c24,release-1.1,f19258e,not checked,build/lnk_top/abstract/lnk_top_tt.lib
lnk_top/lnk_top_ff.lib,5478175,36a0d5a9f605752f9268a601365471293b6cd7b54e4f8939b0eea7cc60cc9cce,release-1.1,f19258e,not checked,build/lnk_top/abstract/lnk_top_ff.lib
lnk_top/lnk_top.v,8545959,b8ea322b84394063e3592de4695a6fcafe2d9cc8e36ecc496164aed708ebb238,release-1.1,f19258e,not checked,build/signoff/lnk_top/layout/final.v
lnk_top/lnk_top_nominal_rc.spef,141822387,e5ac92ec912eb08de70d0261cbc5a8ce747c3b0e484d9085dc4fe4c3d1527ba9,release-1.1,f19258e,not checked,build/signoff/lnk_top/parasitics/SS.spef
lnk_top/lnk_top.func.sdc,4262,d70ca981e049b54f19fcd02076c741a2b9230acd9d6f747073b4ed7e257b19e3,release-1.1,f19258e,not checked,constraints/lnk_top.func.sdc
lnk_top/lnk_top.shift.sdc,4346,2935cd7a91ba6f8c5af9715d82fc8388842b4ccbc9cf6a5873bdfdbf17a1017e,release-1.1,f19258e,not checked,constraints/lnk_top.shift.sdc
pin_order.csv,75501,4affbbd0b7b2bb696c9ffbf5d1c72443ed957db35d327a1d9d34821e67b76689,release-1.1,f19258e,not checked,build/pin_order.csv
lane_sheet.csv,13871,255b60aac11d85ee0744971de032faaa94db414f3852ab865028119134059a0f,release-1.1,f19258e,not checked,build/checks/lane_sheet.csv
