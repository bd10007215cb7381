# Sign-off configuration of release 1.3: the intensity-floor ECO on the layout of release 1.2
include = "signoff/bhc.limits.toml"
design = "eco/design.json"
name = "bhc_eco"

[vars]
results = "build/eco/flow/results"
stage = "6_final"

[files]
# The resynthesized netlist, with the bits of slot_done, which synthesis grouped otherwise,
# under the layout's register names (flow/eco/eco_cones.py)
synth = "$results/1_synth_layout_names.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# The runs that the patched testbench adds for the floor, beside the twelve of design.json
[[extra_bench]]
top = "bhc_tb"
files = ["build/eco/src/tb/bhc_tb.sv"]
plusargs = ["+test=floor +seed=13", "+test=floor_split +seed=14",
  "+test=floor_reset +seed=15 +verilator+rand+reset+2 +verilator+seed+15", "+test=floor_split +seed=16"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bhc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhc_shift.sdc"]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted after synthesis"

# Resets and the register-port handshake
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["main_reset.first_stage", "main_reset.reset_out_n"]
reason = "rst_n clears the clk domain's reset synchronizer asynchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["port_reset.first_stage", "port_reset.reset_out_n"]
reason = "reg_rst_n clears the reg_clk domain's reset synchronizer asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["main_reset.reset_out_n", "port_reset.reset_out_n"]
reason = "each domain's reset reaches the other domain's handshake through a two-flop synchronizer on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["regs.request_level", "regs.acknowledge_level"]
reason = "the request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["regs.request_write", "regs.request_address", "regs.request_data"]
to = ["regs.stage_write", "regs.stage_address", "regs.stage_data"]
reason = "the request fields are held while the synchronized request level is up and are staged only on it"

[[crossing]]
scheme = "qualified"
from = ["regs.read_hold"]
to = ["regs.cfg_rdata"]
reason = "read data is held until the synchronized acknowledge level loads it into cfg_rdata"

# Reserved and unused port bits
[[allow]]
what = "unread_input"
names = ["box_data[80]", "box_data[81]", "box_data[82]", "box_data[83]",
  "box_data[84]", "box_data[85]", "box_data[86]", "hit_data[36]",
  "hit_data[37]", "hit_data[38]", "hit_data[43]", "hit_data[44]",
  "hit_data[45]", "hit_data[46]", "hit_data[47]", "hit_data[48]",
  "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]",
  "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]",
  "hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]",
  "hit_data[61]", "hit_data[62]", "hit_data[63]", "hit_data[64]",
  "hit_data[65]", "hit_data[66]", "hit_data[67]", "hit_data[68]",
  "hit_data[69]", "hit_data[70]", "hit_data[71]", "hit_data[72]",
  "hit_data[73]", "hit_data[74]", "hit_data[75]", "hit_data[76]",
  "hit_data[77]", "hit_data[78]", "hit_data[79]", "hit_data[80]",
  "hit_data[81]", "hit_data[82]", "hit_data[83]", "hit_data[84]",
  "hit_data[85]", "hit_data[86]", "hit_data[87]", "hit_data[88]",
  "hit_data[89]", "hit_data[90]", "hit_data[91]", "hit_data[92]",
  "hit_data[93]", "hit_data[94]", "hit_data[95]"]
reason = "reserved bits of the box result and hit formats, and the hit's ray, which the list does not keep"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
  "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
  "cfg_wdata[31]"]
reason = "WINDOW has 24 bits, so the upper write data bits carry nothing"

[[allow]]
what = "constant_output"
names = ["node_data[32]", "node_data[33]", "node_data[34]",
  "node_data[35]", "node_data[36]", "node_data[37]", "node_data[38]",
  "node_data[39]", "node_data[40]", "node_data[41]", "node_data[42]",
  "node_data[43]", "node_data[44]", "node_data[45]", "node_data[46]",
  "node_data[47]", "node_data[48]", "node_data[49]", "node_data[50]",
  "node_data[51]", "node_data[52]", "node_data[53]", "node_data[54]",
  "node_data[63]"]
reason = "reserved request bits and the upper kind bit of a request, since kinds 2 and 3 are never sent"

[[allow]]
what = "constant_output"
names = ["node_data[61]"]
reason = "the top bit of the slot number, which is 0 while BEAMS is 8 or less"

# The layout of release 1.2, of which only the patch may differ
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new flops are new sinks of the clock tree, and the gates that fed only the old logic of the changed registers are swept"
# Written by flow/eco/frozen_except.py from the patch stage's lists; the ECO stage checks it.
# The new flops, which are new clock sinks
except = ["merge.fetch_keep$_DFF_P_", "merge.loop_drop$_SDFF_PN0_", "regs.config_intensity_floor[0]$_SDFFE_PN0P_", "regs.config_intensity_floor[10]$_SDFFE_PN0P_", "regs.config_intensity_floor[11]$_SDFFE_PN0P_", "regs.config_intensity_floor[1]$_SDFFE_PN0P_", "regs.config_intensity_floor[2]$_SDFFE_PN0P_", "regs.config_intensity_floor[3]$_SDFFE_PN0P_", "regs.config_intensity_floor[4]$_SDFFE_PN0P_", "regs.config_intensity_floor[5]$_SDFFE_PN0P_", "regs.config_intensity_floor[6]$_SDFFE_PN0P_", "regs.config_intensity_floor[7]$_SDFFE_PN0P_", "regs.config_intensity_floor[8]$_SDFFE_PN0P_", "regs.config_intensity_floor[9]$_SDFFE_PN0P_",
  # The gates that the new cones left without a load, swept from the layout
  "_51765_", "_51771_", "_51772_", "_51773_", "_51774_", "_51775_", "_51776_", "_51777_", "_51778_",
  "_51807_", "_51808_", "_51809_", "_51810_", "_51813_", "_51814_", "_51817_", "_51818_", "_51819_",
  "_51824_", "_51825_", "_51826_", "_51831_", "_51832_", "_51835_", "_51836_", "_51837_", "_51840_",
  "_51841_", "_51850_", "_51851_", "_51856_", "_51857_", "_51863_", "_51864_", "_51865_", "_51870_",
  "_51871_", "_51877_", "_51878_", "_51884_", "_51885_", "_51886_", "_51891_", "_51892_", "_51898_",
  "_51899_", "_51900_", "_51948_", "_51949_", "_51950_", "_51951_", "_51952_", "_51953_", "_51954_",
  "_51955_", "_51956_", "_51957_", "_51976_", "_51977_", "_51981_", "_51982_", "_51983_", "_51987_",
  "_51988_", "_51989_", "_51993_", "_51994_", "_51997_", "_51998_", "_52004_", "_52005_", "_52006_",
  "_52007_", "_52008_", "_52009_", "_52010_", "_52013_", "_52014_", "_52019_", "_52020_", "_52021_",
  "_52026_", "_52027_", "_52032_", "_52033_", "_52034_", "_52039_", "_52040_", "_52045_", "_52046_",
  "_52053_", "_52054_", "_52060_", "_52061_", "_52065_", "_52066_", "_52067_", "_52068_", "_52080_",
  "_52083_", "_52084_", "_52085_", "_52086_", "_52087_", "_52088_", "_52089_", "_52091_", "_52092_",
  "_52093_", "_52094_", "_52095_", "_52096_", "_52097_", "_52098_", "_52099_", "_52100_", "_52101_",
  "_52102_", "_52103_", "_52104_", "_52105_", "_52106_", "_52107_", "_52108_", "_52109_", "_52110_",
  "_52111_", "_52112_", "_52113_", "_52114_", "_52115_", "_52116_", "_52117_", "_52118_", "_52119_",
  "_52120_", "_52121_", "_52122_", "_52123_", "_52124_", "_52125_", "_52126_", "_52259_", "_52261_",
  "_52262_", "_52263_", "_52264_", "_52265_", "_52266_", "_52267_", "_52268_", "_52269_", "_52270_",
  "_52271_", "_52272_", "_52273_", "_52274_", "_52275_", "_52276_", "_52277_", "_52278_", "_52279_",
  "_52280_", "_52281_", "_52282_", "_52283_", "_52284_", "_52285_", "_52286_", "_52287_", "_52288_",
  "_52289_", "_52290_", "_52291_", "_52292_", "_52293_", "_52294_", "_52295_", "_52296_", "_52297_",
  "_52298_", "_52299_", "_52300_", "_52303_", "_52304_", "_52305_", "_52306_", "_52307_", "_52418_",
  "_52419_", "_52420_", "_52421_", "_52422_", "_52423_", "_52425_", "_52426_", "_52427_", "_52428_",
  "_52429_", "_52430_", "_52431_", "_52432_", "_52433_", "_52434_", "_52435_", "_52437_", "_52438_",
  "_52439_", "_52440_", "_52441_", "_52442_", "_52443_", "_52444_", "_52445_", "_52446_", "_52447_",
  "_52448_", "_52449_", "_52450_", "_52451_", "_52452_", "_52453_", "_52454_", "_52455_", "_52456_",
  "_52457_", "_52458_", "_52459_", "_52460_", "_52461_", "_52462_", "_52566_", "_52567_", "_52568_",
  "_52580_", "_52582_", "_52583_", "_52584_", "_52585_", "_52586_", "_52587_", "_52588_", "_52589_",
  "_52590_", "_52591_", "_52592_", "_52594_", "_52595_", "_52596_", "_52597_", "_52598_", "_52599_",
  "_52600_", "_52601_", "_52602_", "_52603_", "_52604_", "_52605_", "_52606_", "_52607_", "_52608_",
  "_52609_", "_52610_", "_52611_", "_52612_", "_52613_", "_52618_", "_52619_", "_52620_", "_52621_",
  "_52622_", "_52623_", "_52624_", "_52625_", "_52626_", "_52627_", "_52628_", "_52630_", "_52631_",
  "_52743_", "_52747_", "_52748_", "_52749_", "_52750_", "_52751_", "_52752_", "_52753_", "_52754_",
  "_52755_", "_52756_", "_52757_", "_52758_", "_52760_", "_52761_", "_52762_", "_52763_", "_52764_",
  "_52765_", "_52766_", "_52768_", "_52769_", "_52770_", "_52771_", "_52772_", "_52773_", "_52774_",
  "_52775_", "_52776_", "_52777_", "_52778_", "_52779_", "_52780_", "_52781_", "_52784_", "_52785_",
  "_52786_", "_52787_", "_52788_", "_52789_", "_52790_", "_52791_", "_52792_", "_52793_", "_52794_",
  "_52795_", "_52796_", "_52903_", "_52904_", "_52905_", "_52906_", "_52907_", "_52908_", "_52909_",
  "_52910_", "_52911_", "_52912_", "_52913_", "_52914_", "_52915_", "_52916_", "_52917_", "_52918_",
  "_52919_", "_52920_", "_52921_", "_52922_", "_52923_", "_52924_", "_52925_", "_52926_", "_52927_",
  "_52928_", "_52929_", "_52930_", "_52931_", "_52932_", "_52935_", "_52936_", "_52937_", "_52938_",
  "_52939_", "_52940_", "_52941_", "_52942_", "_52943_", "_52945_", "_52946_", "_52947_", "_52948_",
  "_52949_", "_52950_", "_52951_", "_52952_", "_52953_", "_53062_", "_53063_", "_53064_", "_53071_",
  "_53072_", "_53073_", "_53079_", "_53080_", "_53081_", "_53087_", "_53088_", "_53089_", "_53095_",
  "_53096_", "_53097_", "_56772_", "_56773_", "_56775_", "_56776_", "_56778_", "_56780_", "_56782_",
  "_56783_", "_56784_", "_56785_", "_56786_", "_56788_", "_56789_", "_56790_", "_56794_", "_56796_",
  "_56797_", "_56798_", "_56799_", "_56800_", "_56801_", "_56802_", "_56803_", "_56804_", "_56805_",
  "_56806_", "_56808_", "_56809_", "_56810_", "_56813_", "_56814_", "_56815_", "_56816_", "_56817_",
  "_56818_", "_56819_", "_56820_", "_56821_", "_56822_", "_56823_", "_56824_", "_56825_", "_56827_",
  "_56828_", "_56830_", "_56831_", "_56832_", "_56833_", "_56834_", "_56835_", "_56836_", "_56837_",
  "_56838_", "_56840_", "_56841_", "_56842_", "_56843_", "_56844_", "_56845_", "_56846_", "_56847_",
  "_56848_", "_56849_", "_56850_", "_56851_", "_56852_", "_56853_", "_56854_", "_56855_", "_56856_",
  "_56857_", "_56858_", "_56859_", "_56860_", "_56861_", "_56862_", "_56863_", "_56864_", "_56865_",
  "_56866_", "_56867_", "_56868_", "_56869_", "_56870_", "_56871_", "_56872_", "_56873_", "_56874_",
  "_56875_", "_56876_", "_56877_", "_56878_", "_56879_", "_56880_", "_56881_", "_56882_", "_56883_",
  "_56884_", "_56885_", "_56886_", "_56887_", "_56888_", "_56889_", "_56890_", "_56891_", "_56892_",
  "_56893_", "_56894_", "_56895_", "_56896_", "_56897_", "_56898_", "_56899_", "_56900_", "_56901_",
  "_56902_", "_56903_", "_56904_", "_56905_", "_56906_", "_56907_", "_56908_", "_56909_", "_56910_",
  "_56911_", "_56912_", "_69094_", "_69095_", "_69096_", "_69097_", "_69098_", "_69099_", "_69100_",
  "_69101_", "_69102_", "_69103_", "_69104_", "_69105_", "_69106_", "_69107_", "_69108_", "_69109_",
  "_69110_", "_69111_", "_69112_", "_69113_", "_69114_", "_69115_", "_69116_", "_69117_", "_69118_",
  "_69119_", "_69120_", "_69121_", "_69122_", "_69123_", "_69124_", "_69125_", "_69126_", "_69127_",
  "_69128_", "_69129_", "_69130_", "_69131_", "_69132_", "_69133_", "_69134_", "_69135_", "_69136_",
  "_69137_", "_69138_", "_69139_", "_69140_", "_69141_", "_69142_", "_69143_", "_69144_", "_69145_",
  "_69146_", "_69147_", "_69148_", "_69149_", "_69150_", "_69925_", "_70222_", "_70223_", "_70224_",
  "_70225_", "_70226_", "_70227_", "_70228_", "_70229_", "_70230_", "_70231_", "_70232_", "_70233_",
  "_70234_", "_70235_", "_70236_", "_70237_", "_70238_", "_70239_", "_70240_", "_70241_", "_70242_",
  "_70243_", "_70244_", "_70245_", "_70246_", "_70247_", "_70248_", "_70249_", "_70250_", "_70251_",
  "_70252_", "_70253_", "_70254_", "_70255_", "_70256_", "_70257_", "_70258_", "_70262_", "_70263_",
  "_70264_", "_70265_", "_70266_", "_70267_", "_70268_", "_70269_", "_70270_", "_70271_", "_70272_",
  "_70273_", "_70274_", "_70275_", "_70276_", "_70277_", "_70278_", "_70279_", "_70280_", "_70281_",
  "_70282_", "_70283_", "_70284_", "_70285_", "_70286_", "_70287_", "_70288_", "_70289_", "_70290_",
  "_70291_", "_70292_", "_70293_", "_70294_", "_70295_", "_70296_", "_70297_", "_70298_", "_70299_",
  "_70300_", "_70301_", "_70302_", "_70303_", "_70304_", "_70305_", "_70306_", "_70307_", "_70308_",
  "_70309_", "_70310_", "_70311_", "_70312_", "_70313_", "_70314_", "_70315_", "_70316_", "_70317_",
  "_70318_", "_70319_", "_70320_", "_70321_", "_70322_", "_70323_", "_70324_", "_70325_", "_70326_",
  "_70327_", "_70328_", "_70329_", "_70330_", "_70331_", "_70332_", "_70333_", "_70334_", "_70335_",
  "_70336_", "_70337_", "_70338_", "_70339_", "_70340_", "_70341_", "_70342_", "_70343_", "_70344_",
  "_70345_", "_70346_", "_70347_", "_70348_", "_70349_", "_70350_", "_70351_", "_70352_", "_70353_",
  "_70354_", "_70355_", "_70356_", "_70357_", "_70358_", "_70359_", "_70360_", "_70361_", "_70362_",
  "_70363_", "_70364_", "_70365_", "_70366_", "_70367_", "_70368_", "_70369_", "_70370_", "_70371_",
  "_70372_", "_70373_", "_70374_", "_70375_", "_70376_", "_70377_", "_70378_", "_70379_", "_70380_",
  "_70381_", "_70382_", "_70383_", "_70384_", "_70385_", "_70386_", "_70387_", "_70388_", "_70389_",
  "_70390_", "_70391_", "_70392_", "_70393_", "_70394_", "_70395_", "_70396_", "_70397_", "_70398_",
  "_70399_", "_70400_", "_70401_", "_70402_", "_70403_", "_70404_", "_70405_", "_70406_", "_70407_",
  "_70408_", "_70409_", "_70410_", "_70411_", "_70412_", "_70413_", "_70414_", "_70415_", "_70416_",
  "_70417_", "_70418_", "_70419_", "_70420_", "_70421_", "_70422_", "_70423_", "_70424_", "_70425_",
  "_70426_", "_70427_", "_70428_", "_70429_", "_70430_", "_70431_", "_70432_", "_70433_", "_70434_",
  "_70435_", "_70436_", "_70437_", "_70438_", "_70439_", "_70440_", "_70441_", "_70442_", "_70443_",
  "_70444_", "_70445_", "_70446_", "_70447_", "_70448_", "_70449_", "_70450_", "_70451_", "_70452_",
  "_70453_", "_70454_", "_70455_", "_70456_", "_70457_", "_70458_", "_70459_", "_70460_", "_70461_",
  "_70462_", "_70463_", "_70464_", "_70465_", "_70466_", "_70467_", "_70468_", "_70469_", "_70470_",
  "_70471_", "_70472_", "_70473_", "_70474_", "_70475_", "_70476_", "_70477_", "_70478_", "_70479_",
  "_70480_", "_70481_", "_70482_", "_70483_", "_70484_", "_70485_", "_70486_", "_70487_", "_70488_",
  "_70489_", "_70490_", "_70491_", "_70492_", "_70493_", "_70494_", "_70495_", "_70496_", "_70497_",
  "_70498_", "_70499_", "_70500_", "_70501_", "_70502_", "_70503_", "_70504_", "_70505_", "_70506_",
  "_70507_", "_70508_", "_70509_", "_70510_", "_70511_", "_70512_", "_70513_", "_70514_", "_70515_",
  "_70516_", "_70517_", "_70518_", "_70519_", "_70520_", "_70521_", "_70522_", "_70523_", "_70524_",
  "_70525_", "_70526_", "_70527_", "_70528_", "_70529_", "_70530_", "_70531_", "_70532_", "_70533_",
  "_70534_", "_70535_", "_70536_", "_70537_", "_70538_", "_70539_", "_70540_", "_70541_", "_70542_",
  "_70543_", "_70544_", "_70545_", "_70546_", "_70547_", "_70548_", "_70549_", "_70550_", "_70551_",
  "_70552_", "_70553_", "_70554_", "_70555_", "_70556_", "_70557_", "_70558_", "_70559_", "_70560_",
  "_70561_", "_70562_", "_70563_", "_70564_", "_70565_", "_70566_", "_70567_", "_70568_", "_70569_",
  "_70570_", "_70571_", "_70572_", "_70573_", "_70574_", "_70575_", "_70576_", "_70577_", "_70578_",
  "_70579_", "_70580_", "_70581_", "_70582_", "_70583_", "_70584_", "_70585_", "_70586_", "_70587_",
  "_70589_", "_70590_", "_70591_", "_70592_", "_70593_", "_70594_", "_70595_", "_70596_", "_70597_",
  "_70598_", "_70599_", "_70600_", "_70601_", "_70602_", "_70603_", "_70604_", "_70605_", "_70606_",
  "_70607_", "_70608_", "_70609_", "_70610_", "_70611_", "_70612_", "_70613_", "_70614_", "_70615_",
  "_70616_", "_70617_", "_70618_", "_70619_", "_70620_", "_70621_", "_70622_", "_70623_", "_70624_",
  "_70625_", "_70626_", "_70627_", "_70628_", "_70629_", "_70630_", "_70631_", "_70632_", "_70633_",
  "_70634_", "_70635_", "_70636_", "_70637_", "_70638_", "_70639_", "_70640_", "_70641_", "_70642_",
  "_70643_", "_70644_", "_70645_", "_70646_", "_70647_", "_70648_", "_70649_", "_71417_", "_71418_",
  "_71419_", "_71516_", "_71517_", "_71518_", "place4124", "place4125", "place4135", "place4136",
  "place4145", "place4146", "place4147", "place4148", "place4169", "place4170", "place4171",
  "place4172", "place4173", "place4197", "place4200", "place4201", "place4264", "place4273",
  "place4274", "place4275", "place4553", "place4554", "place4555", "place4556", "place4557",
  "place4558", "place4582", "place4630", "place4631", "place4742", "place4743", "place4744",
  "place4745", "place5614", "place5616"]

# The block's own hold margin, as in release 1.2 (specification, sizes and margins), no start
# cell moved, and the patch within the size that the specification derives from its cones
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1897

# The SRAM power estimates come from the locked limits (macro_mw). The sources
# lines are generated by flow/scripts/power_sources.tcl (make -C flow power_sources) from the final
# layout: the assumed crossings of the chip's M8 straps with the M7 pins.
[power]
sources.VDD = [["M7", 284.236, 10.000], ["M7", 284.236, 30.000], ["M7", 284.236, 50.000], ["M7", 284.236, 70.000], ["M7", 273.436, 10.000], ["M7", 273.436, 30.000], ["M7", 273.436, 50.000], ["M7", 273.436, 70.000], ["M7", 262.636, 10.000], ["M7", 262.636, 30.000], ["M7", 262.636, 50.000], ["M7", 262.636, 70.000], ["M7", 251.836, 10.000], ["M7", 251.836, 30.000], ["M7", 251.836, 50.000], ["M7", 251.836, 70.000], ["M7", 241.036, 10.000], ["M7", 241.036, 30.000], ["M7", 241.036, 50.000], ["M7", 241.036, 70.000], ["M7", 230.236, 10.000], ["M7", 230.236, 30.000], ["M7", 230.236, 50.000], ["M7", 230.236, 70.000], ["M7", 219.436, 10.000], ["M7", 219.436, 30.000], ["M7", 219.436, 50.000], ["M7", 219.436, 70.000], ["M7", 208.636, 10.000], ["M7", 208.636, 30.000], ["M7", 208.636, 50.000], ["M7", 208.636, 70.000], ["M7", 197.836, 10.000], ["M7", 197.836, 30.000], ["M7", 197.836, 50.000], ["M7", 197.836, 70.000], ["M7", 187.036, 10.000], ["M7", 187.036, 30.000], ["M7", 187.036, 50.000], ["M7", 187.036, 70.000], ["M7", 176.236, 10.000], ["M7", 176.236, 30.000], ["M7", 176.236, 50.000], ["M7", 176.236, 70.000], ["M7", 165.436, 10.000], ["M7", 165.436, 30.000], ["M7", 165.436, 50.000], ["M7", 165.436, 70.000], ["M7", 154.636, 10.000], ["M7", 154.636, 30.000], ["M7", 154.636, 50.000], ["M7", 154.636, 70.000], ["M7", 143.836, 10.000], ["M7", 143.836, 30.000], ["M7", 143.836, 50.000], ["M7", 143.836, 70.000], ["M7", 133.036, 10.000], ["M7", 133.036, 30.000], ["M7", 133.036, 50.000], ["M7", 133.036, 70.000], ["M7", 122.236, 10.000], ["M7", 122.236, 30.000], ["M7", 122.236, 50.000], ["M7", 122.236, 70.000], ["M7", 111.436, 10.000], ["M7", 111.436, 30.000], ["M7", 111.436, 50.000], ["M7", 111.436, 70.000], ["M7", 100.636, 10.000], ["M7", 100.636, 30.000], ["M7", 100.636, 50.000], ["M7", 100.636, 70.000], ["M7", 89.836, 10.000], ["M7", 89.836, 30.000], ["M7", 89.836, 50.000], ["M7", 89.836, 70.000], ["M7", 79.036, 10.000], ["M7", 79.036, 30.000], ["M7", 79.036, 50.000], ["M7", 79.036, 70.000], ["M7", 68.236, 10.000], ["M7", 68.236, 30.000], ["M7", 68.236, 50.000], ["M7", 68.236, 70.000], ["M7", 57.436, 10.000], ["M7", 57.436, 30.000], ["M7", 57.436, 50.000], ["M7", 57.436, 70.000], ["M7", 46.636, 10.000], ["M7", 46.636, 30.000], ["M7", 46.636, 50.000], ["M7", 46.636, 70.000], ["M7", 35.836, 10.000], ["M7", 35.836, 30.000], ["M7", 35.836, 50.000], ["M7", 35.836, 70.000], ["M7", 25.036, 10.000], ["M7", 25.036, 30.000], ["M7", 25.036, 50.000], ["M7", 25.036, 70.000], ["M7", 14.236, 10.000], ["M7", 14.236, 30.000], ["M7", 14.236, 50.000], ["M7", 14.236, 70.000], ["M7", 3.436, 10.000], ["M7", 3.436, 30.000], ["M7", 3.436, 50.000], ["M7", 3.436, 70.000]]
sources.VSS = [["M7", 283.340, 20.000], ["M7", 283.340, 40.000], ["M7", 283.340, 60.000], ["M7", 272.540, 20.000], ["M7", 272.540, 40.000], ["M7", 272.540, 60.000], ["M7", 261.740, 20.000], ["M7", 261.740, 40.000], ["M7", 261.740, 60.000], ["M7", 250.940, 20.000], ["M7", 250.940, 40.000], ["M7", 250.940, 60.000], ["M7", 240.140, 20.000], ["M7", 240.140, 40.000], ["M7", 240.140, 60.000], ["M7", 229.340, 20.000], ["M7", 229.340, 40.000], ["M7", 229.340, 60.000], ["M7", 218.540, 20.000], ["M7", 218.540, 40.000], ["M7", 218.540, 60.000], ["M7", 207.740, 20.000], ["M7", 207.740, 40.000], ["M7", 207.740, 60.000], ["M7", 196.940, 20.000], ["M7", 196.940, 40.000], ["M7", 196.940, 60.000], ["M7", 186.140, 20.000], ["M7", 186.140, 40.000], ["M7", 186.140, 60.000], ["M7", 175.340, 20.000], ["M7", 175.340, 40.000], ["M7", 175.340, 60.000], ["M7", 164.540, 20.000], ["M7", 164.540, 40.000], ["M7", 164.540, 60.000], ["M7", 153.740, 20.000], ["M7", 153.740, 40.000], ["M7", 153.740, 60.000], ["M7", 142.940, 20.000], ["M7", 142.940, 40.000], ["M7", 142.940, 60.000], ["M7", 132.140, 20.000], ["M7", 132.140, 40.000], ["M7", 132.140, 60.000], ["M7", 121.340, 20.000], ["M7", 121.340, 40.000], ["M7", 121.340, 60.000], ["M7", 110.540, 20.000], ["M7", 110.540, 40.000], ["M7", 110.540, 60.000], ["M7", 99.740, 20.000], ["M7", 99.740, 40.000], ["M7", 99.740, 60.000], ["M7", 88.940, 20.000], ["M7", 88.940, 40.000], ["M7", 88.940, 60.000], ["M7", 78.140, 20.000], ["M7", 78.140, 40.000], ["M7", 78.140, 60.000], ["M7", 67.340, 20.000], ["M7", 67.340, 40.000], ["M7", 67.340, 60.000], ["M7", 56.540, 20.000], ["M7", 56.540, 40.000], ["M7", 56.540, 60.000], ["M7", 45.740, 20.000], ["M7", 45.740, 40.000], ["M7", 45.740, 60.000], ["M7", 34.940, 20.000], ["M7", 34.940, 40.000], ["M7", 34.940, 60.000], ["M7", 24.140, 20.000], ["M7", 24.140, 40.000], ["M7", 24.140, 60.000], ["M7", 13.340, 20.000], ["M7", 13.340, 40.000], ["M7", 13.340, 60.000], ["M7", 2.540, 20.000], ["M7", 2.540, 40.000], ["M7", 2.540, 60.000]]
