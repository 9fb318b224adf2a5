file,bytes,sha256,run,commit,tree,source,against_previous
lnk_lane/lnk_lane.gds,21901906,c8ace147fde4f493a4303dd6d21d6ec889f3ff6bcd6aa590490b370ef56fd4e0,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_lane/6_final.gds,changed
lnk_lane/lnk_lane.lef,62593,c20292b3c01bd46253dc9ebfce00fd08f0b67c5508611c43e41e88c1ddf345f5,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_lane/abstract/lnk_lane.lef,same
lnk_lane/lnk_lane_ss.lib,1159010,74987078301696bd9a83bf3224a1685b084c73f68050a79bd25fdfac4a70801f,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_lane/abstract/lnk_lane_ss.lib,same
lnk_lane/lnk_lane_tt.lib,1140931,101c40463e84be31430a4a684693fa9f1bcc0e694e28ffac840a0658d7b4673f,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_lane/abstract/lnk_lane_tt.lib,same
lnk_lane/lnk_lane_ff.lib,1136136,27dba2e3b9925b1d804d85e29c8bb09a61c2c5324d31fb233fd7e12215024a00,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_lane/abstract/lnk_lane_ff.lib,same
lnk_lane/lnk_lane.v,1937992,74c94ed6fd9069785e314502af5ab87fa5a98033a448406aa9bb87dea736e67e,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/signoff/lnk_lane/layout/final.v,same
lnk_lane/lnk_lane_nominal_rc.spef,28388848,e9caacd04e428b4ef04f3a8b40f32c6142f613dc6bd368ca3dd5ce898085398c,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/signoff/lnk_lane/parasitics/SS.spef,changed
lnk_lane/lnk_lane.func.sdc,3318,0800094f64fdbe3d196c8f570869f2303fec6377ee4843043b59fa735e30845c,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,constraints/lnk_lane.func.sdc,same
lnk_lane/lnk_lane.shift.sdc,1537,cc8a72424da2fe63dbb1bc9250f0bbd1f7afae3dcee1eee3f4def3bc5c98ad07,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,constraints/lnk_lane.shift.sdc,same
lnk_top/lnk_top.gds,157836068,35bf90c1b764352fe2d2fc014fa4ff0295883f4dcb943cb5c6d154274f8a2049,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_top/6_final.gds,changed
lnk_top/lnk_top.lef,355937,d497292bc15d0298e66e828275fbce070977a7be0e6698c4125b0ec4f7e2bf88,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_top/abstract/lnk_top.lef,same
lnk_top/lnk_top_ss.lib,5442029,6654b444b9af1273a9873f739015df1613299cb9378fd1b033a2678a5147bf68,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_top/abstract/lnk_top_ss.lib,changed
lnk_top/lnk_top_tt.lib,5318858,5db18b0b16a0e02e6b887cdac446a3b6d4b644c8727cf08efdff1bab49629006,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_top/abstract/lnk_top_tt.lib,changed
lnk_top/lnk_top_ff.lib,5400838,e93be8c047a53f6f5e04ac48b69f6a1f2917d034cc80b5fbf8561bebe77e44b3,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/lnk_top/abstract/lnk_top_ff.lib,changed
lnk_top/lnk_top.v,9326802,b2ebf2fbd30234a655c6f57e9cb84ad251007f43c254b20d3bf2aacc288b546c,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/signoff/lnk_top/layout/final.v,changed
lnk_top/lnk_top_nominal_rc.spef,147895981,04b541385e127c217b69f2ac654c2f44bec509eacca69ee030f30c7773fe3067,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/signoff/lnk_top/parasitics/SS.spef,changed
lnk_top/lnk_top.func.sdc,4262,d70ca981e049b54f19fcd02076c741a2b9230acd9d6f747073b4ed7e257b19e3,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,constraints/lnk_top.func.sdc,same
lnk_top/lnk_top.shift.sdc,4346,2935cd7a91ba6f8c5af9715d82fc8388842b4ccbc9cf6a5873bdfdbf17a1017e,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,constraints/lnk_top.shift.sdc,same
pin_order.csv,75501,4affbbd0b7b2bb696c9ffbf5d1c72443ed957db35d327a1d9d34821e67b76689,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/pin_order.csv,same
lane_sheet.csv,13957,92de0ebea033afbdffc5908f4567c22e28746c0005b0d61be78964fc18b258c7,release-1.6,07b941f9aed79d20eb2f8efb7815957fe13b0033,clean,build/checks/lane_sheet.csv,changed
