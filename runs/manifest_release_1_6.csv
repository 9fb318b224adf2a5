file,bytes,sha256,run,commit,tree,source,against_previous
lnk_lane/lnk_lane.gds,21901906,8c4fd39270c8db9ae6a500c3bdeacc933ed5e1b36c8b7b25507e6d646438b078,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_lane/6_final.gds,changed
lnk_lane/lnk_lane.lef,62593,c20292b3c01bd46253dc9ebfce00fd08f0b67c5508611c43e41e88c1ddf345f5,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_lane/abstract/lnk_lane.lef,same
lnk_lane/lnk_lane_ss.lib,1159010,74987078301696bd9a83bf3224a1685b084c73f68050a79bd25fdfac4a70801f,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_lane/abstract/lnk_lane_ss.lib,same
lnk_lane/lnk_lane_tt.lib,1140931,101c40463e84be31430a4a684693fa9f1bcc0e694e28ffac840a0658d7b4673f,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_lane/abstract/lnk_lane_tt.lib,same
lnk_lane/lnk_lane_ff.lib,1136136,27dba2e3b9925b1d804d85e29c8bb09a61c2c5324d31fb233fd7e12215024a00,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_lane/abstract/lnk_lane_ff.lib,same
lnk_lane/lnk_lane.v,1937992,74c94ed6fd9069785e314502af5ab87fa5a98033a448406aa9bb87dea736e67e,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/signoff/lnk_lane/layout/final.v,same
lnk_lane/lnk_lane_nominal_rc.spef,28388847,42e952f8117db2807cc46a77ecbbc5ecc59fde715699da5bdd08507d78e3f398,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/signoff/lnk_lane/parasitics/SS.spef,changed
lnk_lane/lnk_lane.func.sdc,3318,0800094f64fdbe3d196c8f570869f2303fec6377ee4843043b59fa735e30845c,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,constraints/lnk_lane.func.sdc,same
lnk_lane/lnk_lane.shift.sdc,1537,cc8a72424da2fe63dbb1bc9250f0bbd1f7afae3dcee1eee3f4def3bc5c98ad07,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,constraints/lnk_lane.shift.sdc,same
lnk_top/lnk_top.gds,170588438,5aa3b423104c7070512f8279a97caedc1747492592d4556bdb5a7aed18e69e8f,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_top/6_final.gds,changed
lnk_top/lnk_top.lef,355937,d497292bc15d0298e66e828275fbce070977a7be0e6698c4125b0ec4f7e2bf88,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_top/abstract/lnk_top.lef,same
lnk_top/lnk_top_ss.lib,5675960,d92f94329ea2197295dd0e20791954ac3056ef99fb80652151472099b4d7d48c,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_top/abstract/lnk_top_ss.lib,changed
lnk_top/lnk_top_tt.lib,5506938,9f0844e13a2c8f326a05c2ebc14e0832c76ac3f587f214050e179e5193ac3d00,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_top/abstract/lnk_top_tt.lib,changed
lnk_top/lnk_top_ff.lib,5572192,35afac630c2797b45bbde52d76b94bc9dcd1ea95ae31eb60f3186a8735988aa4,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/lnk_top/abstract/lnk_top_ff.lib,changed
lnk_top/lnk_top.v,9784214,1d221f9b734c4476a6c284b444508c85d0b1b91a1781c9572130797c389e0af8,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/signoff/lnk_top/layout/final.v,changed
lnk_top/lnk_top_nominal_rc.spef,163825565,147aaaa1c7f68df58049d6820a94bcd06847b7354c1c2f3d24ff5b9f1b36028d,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/signoff/lnk_top/parasitics/SS.spef,changed
lnk_top/lnk_top.func.sdc,4262,d70ca981e049b54f19fcd02076c741a2b9230acd9d6f747073b4ed7e257b19e3,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,constraints/lnk_top.func.sdc,same
lnk_top/lnk_top.shift.sdc,4346,2935cd7a91ba6f8c5af9715d82fc8388842b4ccbc9cf6a5873bdfdbf17a1017e,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,constraints/lnk_top.shift.sdc,same
pin_order.csv,75501,4affbbd0b7b2bb696c9ffbf5d1c72443ed957db35d327a1d9d34821e67b76689,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/pin_order.csv,same
lane_sheet.csv,13956,bbc1fff1cd1d6bd203fe2ec37e6a67e3a9dfd8805ae6359c375e7359bb25d81f,release-1.6,306bd98fa713693a9de70dc33d7a5a2ecf8114bf,clean,build/checks/lane_sheet.csv,changed
