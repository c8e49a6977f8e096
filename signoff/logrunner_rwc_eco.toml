include = ["signoff/logrunner_rwc.limits.toml", "signoff/power_sources.toml"]
name = "logrunner_rwc_eco"
design = "eco/design.json"
patience = 4

# Release 1.2: the accept-queue change of eco/rtl.patch, made on release 1.1's final database.
# The ECO stage reads this configuration's extraction of its own steps (-D layout=NAME).
[vars]
layout = "8_final"

[files]
synth = "build/eco/flow/results/1_synth.v"
odb = "build/eco/layout/build/flow/results/$layout.odb"
gds = "build/eco/layout/build/flow/results/8_final.gds"

# FROZEN
# Release 1.1's final database, as make rebuilds it from the frozen sources.
[frozen]
start = "build/flow/results/8_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
    # Gates of release 1.1's cones that the function ECO left without loads, removed by its sweep
    "_23658_", "_23661_", "_23662_", "_23664_", "_23666_", "_23668_", "_25802_", "_25811_",
    "_25816_", "_26697_", "_32232_", "_32233_", "_32236_", "_32237_", "_32238_", "_32239_",
    "_32245_", "_32246_", "_32247_", "_32248_", "_32249_", "_32250_", "_32251_", "_32252_",
    "_32253_", "_32254_", "_32255_", "_32256_", "_32257_", "_32258_", "_32259_", "_32260_",
    "_32261_", "_32262_", "_32417_", "_32418_", "_32419_", "_32420_", "_32421_", "_32422_",
    "_32423_", "_32424_", "_32425_", "_32426_", "_32427_", "_32428_", "_32429_", "_32435_",
    "_32436_", "_32438_", "_32439_", "_32440_", "_32443_", "_32445_", "_32448_", "_32449_",
    "_32450_", "_32451_", "_32452_", "_32453_", "_32454_", "_32457_", "_32459_", "_32460_",
    "_32461_", "_32462_", "_32464_", "_32465_", "_32468_", "_32469_", "_32470_", "_32471_",
    "_32472_", "_32473_", "_32474_", "_32475_", "_32476_", "_32477_", "_32478_", "_32479_",
    "_32480_", "_32481_", "_32482_", "_32483_", "_32484_", "_32485_", "_32486_", "_32487_",
    "_32488_", "_32489_", "_32490_", "_32491_", "_32492_", "_32494_", "_32495_", "_32496_",
    "_32497_", "_32498_", "_32499_", "_32500_", "_32501_", "_32504_", "_32505_", "_32506_",
    "_32507_", "_32508_", "_32509_", "_32510_", "_32511_", "_32512_", "_32513_", "_32514_",
    "_32515_", "_32516_", "_32517_", "_32520_", "_32521_", "_32522_", "_32523_", "_32524_",
    "_32525_", "_32526_", "_32527_", "_32528_", "_32529_", "_32530_", "_32531_", "_32532_",
    "_32533_", "_32536_", "_32537_", "_32538_", "_32539_", "_32540_", "_32541_", "_32542_",
    "_32543_", "_32544_", "_32545_", "_32547_", "_32548_", "_32549_", "_32551_", "_32554_",
    "_32555_", "_32556_", "_32557_", "_32558_", "_32560_", "_32562_", "_32563_", "_32564_",
    "_32565_", "_38850_", "_38854_", "_38855_", "_38856_", "_38871_", "_38874_", "_38875_",
    "_38876_", "_38878_", "_38881_", "_38882_", "_38883_", "_38884_", "_38885_", "_38887_",
    "_38888_", "_38889_", "_38890_", "_38892_", "_38893_", "_38894_", "_38895_", "_38897_",
    "_38898_", "_38899_", "_38900_", "_38901_", "_38902_", "_38904_", "_38905_", "_38906_",
    "_38907_", "_38908_", "_38928_", "_38929_", "_38931_", "_38932_", "_38933_", "_38934_",
    "_38936_", "_38937_", "_38938_", "_40707_", "_40708_", "_40709_", "_40710_", "_40711_",
    "_40712_", "_40713_", "_40714_", "_40715_", "_40716_", "_40717_", "_40718_", "_40719_",
    "_42835_", "_42836_", "_42837_", "_42838_", "_42839_", "_42840_", "_42841_", "_42842_",
    "_42843_", "_42844_", "_42846_", "_42847_", "_42848_", "_42849_", "_42850_", "_42851_",
    "_42852_", "_42853_", "_42865_", "_42866_", "_42867_", "_42868_", "_42870_", "_42871_",
    "_42872_", "_42873_", "_42874_", "_42875_", "_42876_", "_42877_", "_42878_", "_42879_",
    "_42880_", "_42881_", "_42882_", "_42883_", "_42884_", "_42885_", "_42886_", "_42887_",
    "_42888_", "_42889_", "_42890_", "_42891_", "_42892_", "_42893_", "_42894_", "_42895_",
    "_42896_", "_42897_", "_42898_", "_42899_", "_42900_", "_42901_", "_42902_", "_42903_",
    "_42904_", "_42905_", "_42906_", "_42907_", "_42908_", "_42909_", "_42910_", "_42911_",
    "_42912_", "_42913_", "_42914_", "_42915_", "_42916_", "_42917_", "_42918_", "_42920_",
    "_42921_", "_42922_", "_42923_", "_42924_", "_42925_", "_42926_", "_42927_", "_42928_",
    "_42929_", "_42930_", "_42931_", "_42932_", "_42933_", "_42934_", "_42935_", "_42936_",
    "_42937_", "_42938_", "_42939_", "_42940_", "_42941_", "_42942_", "_42943_", "_42944_",
    "_42945_", "_42946_", "_42947_", "_42948_", "_42949_", "_42950_", "_42951_", "_42952_",
    "_42953_", "_42954_", "_42955_", "_42956_", "_42957_", "_42958_", "_42959_", "_42960_",
    "_42961_", "_42962_", "_42963_", "_42965_", "_42966_", "_42967_", "_42968_", "_42969_",
    "_42970_", "_42971_", "_42972_", "_42973_", "_42974_", "_42975_", "_42976_", "_42977_",
    "_42978_", "_42979_", "_42980_", "_42981_", "_42982_", "_42983_", "_42984_", "_42985_",
    "_42986_", "_42987_", "_42988_", "_42989_", "_42990_", "_42991_", "_42992_", "_42993_",
    "_42994_", "_42995_", "_42996_", "_42997_", "_42998_", "_42999_", "_43000_", "_43001_",
    "_43002_", "_43003_", "_43004_", "_43005_", "_43006_", "_43007_", "_43008_", "_43009_",
    "_43010_", "_43011_", "_43012_", "_43013_", "_43014_", "_43015_", "_43016_", "_43017_",
    "_43018_", "_43019_", "_43020_", "_43021_", "_43022_", "_43023_", "_43024_", "_43025_",
    "_43026_", "_43027_", "_43028_", "_43029_", "_43030_", "_43031_", "_43032_", "_43033_",
    "_43034_", "_43035_", "_43036_", "_43037_", "_43038_", "_43039_", "_43040_", "_43041_",
    "_43042_", "_43043_", "_43044_", "_43045_", "_43046_", "_43047_", "_43048_", "_43049_",
    "_43050_", "_43051_", "_43052_", "_43053_", "_43054_", "_43055_", "_43056_", "_43057_",
    "_43058_", "_43059_", "_43060_", "_43061_", "_43062_", "_43063_", "_43064_", "_43065_",
    "_43066_", "_43067_", "_43068_", "_43069_", "_43070_", "_43160_", "_43161_", "_43162_",
    "_43163_", "_43164_", "_43165_", "_43166_", "_43167_", "_43168_", "_43169_", "_43170_",
    "_43171_", "_43172_", "_43173_", "_43174_", "_43175_", "_43176_", "_43177_", "_43178_",
    "_43179_", "_43180_", "_43181_", "_43182_", "_43183_", "_43184_", "_43185_", "_43186_",
    "_43187_", "_43188_", "_43189_", "_43190_", "_43191_", "_43192_", "_43193_", "_43194_",
    "_43195_", "_43196_", "_43197_", "_43198_", "_43199_", "_43200_", "_43201_", "_43202_",
    "_43203_", "_43204_", "_43205_", "_43206_", "_43207_", "_43208_", "_43209_", "_43210_",
    "_43211_", "_43212_", "_43213_", "_43214_", "_43215_", "_43216_", "_43217_", "_43218_",
    "_43219_", "_43220_", "_43221_", "_43222_", "_43223_", "_43224_", "place16117", "place16118",
    "place16120", "place16513", "place16514", "place16515", "place16516", "place16517",
    "place16518", "place16519", "place16520", "place16685", "place16686", "place16687",
    "place16688", "place16873", "place16874", "place17525", "place17526", "place17527",
    "place17528", "place17529", "place18441", "place18442", "place18443", "place18444",
    "place18445", "place18446", "place18447", "place18448", "place18449", "place18450",
    "place18451", "place18452", "place18453", "place18454", "place18455", "place18456",
    "place18457", "place18458", "place18459", "place18460", "place18461", "place18462",
    "place18463", "place18464", "place18465", "place18466", "place18467", "place18468",
    "place18469", "place18470", "place18471", "place18472", "place18473", "place18474",
    "place18475", "place18476", "place18477", "place18478", "place18479",
    # Pads that the clock ECO added on the extraction of the function route, and the leaf buffers behind them
    "clock_eco_clkbuf_leaf_576_clk_core_regs", "clock_eco_clkleaf_port_1871",
    "clock_eco_clkleaf_port_1884", "clock_eco_clkleaf_port_1894", "clock_eco_clkleaf_port_1902",
    "clock_eco_clkleaf_port_1906", "clock_eco_clkleaf_port_1952", "clock_eco_clkleaf_port_1957",
    "clock_eco_clkleaf_port_1962", "clock_eco_clkleaf_port_1973", "clock_eco_clkleaf_port_1976",
    "clock_eco_clkleaf_port_1978", "clock_eco_clkleaf_port_1985", "clock_eco_clkleaf_port_1990",
    "clock_eco_clkleaf_port_1991", "clock_eco_clkleaf_port_1999", "clock_eco_clkleaf_port_2000",
    "clock_eco_clkleaf_port_2002",
    "clkbuf_leaf_576_clk_core_regs", "clkleaf_port_1871", "clkleaf_port_1884", "clkleaf_port_1894",
    "clkleaf_port_1902", "clkleaf_port_1906", "clkleaf_port_1952", "clkleaf_port_1957",
    "clkleaf_port_1962", "clkleaf_port_1973", "clkleaf_port_1976", "clkleaf_port_1978",
    "clkleaf_port_1985", "clkleaf_port_1990", "clkleaf_port_1991", "clkleaf_port_1999",
    "clkleaf_port_2000", "clkleaf_port_2002",
]
reason = "release 1.2 replaces the fan-in cones of 78 endpoints, and the gates of the old cones that drive nothing are removed. The clock ECO of the frozen flow, run again on the extraction of the function route, pads 17 port leaves whose earliest flop lies more than 50 ps before the mean and one early clk_core leaf."

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# POWER
# Release 1.1 targets on the workload at the signed-off period, typical corner. Release 1.0 drew
# 85.0 mW, 37.05 mW of it in the clock network (runs/power1).
[[goal]]
figure = "power_mw"
max = 72

[[goal]]
figure = "clock_power_mw"
max = 24

# HAND-OFF VIEWS
# make eco-views writes them to the ECO work root's build/handoff ahead of the run.
[[rebuilt]]
committed = "views/eco/logrunner_rwc.lef"
built = "build/eco/layout/build/handoff/logrunner_rwc.lef"

[[rebuilt]]
committed = "views/eco/logrunner_rwc_*.lib"
built = "build/eco/layout/build/handoff/logrunner_rwc_*.lib"

[[rebuilt]]
committed = "views/eco/pin_order.tcl"
built = "build/eco/layout/build/handoff/pin_order.tcl"

# SCAN
# The chains are stitched after placement; the RTL has the scan ports, with the outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

# PORTS
# Board drive and load on every port; the budgets are the specification's.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in the functional mode, where the chains' last flops still drive scan_out.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift: the tester's 10 ns budget on each side of a 50 ns scan clock.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the two low address bits are not decoded, and no writable register is wider than 16 bits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_gray", "u_output_fifo.write_gray"]
stages = 3
reason = "output FIFO pointers in Gray code, one bit changing per read or write, three stages each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.config_seen", "u_apb_regs.snapshot_request", "u_apb_regs.snapshot_seen"]
stages = 3
reason = "toggle handshakes for the configuration and counter transfers between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold_latency", "u_apb_regs.config_hold_mask"]
to = ["u_apb_regs.core_latency", "u_apb_regs.core_sector_mask"]
reason = "configuration words held still on clk_apb from before the request toggle until its answer, and loaded on clk_core only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.counter_hold"]
to = ["u_apb_regs.counter_copy"]
reason = "counter snapshot held still on clk_core until the acknowledge toggle returns, and copied on clk_apb only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ro_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset port is released through its own two-stage reset synchronizer, and reaches the other domains only through plain two-stage synchronizers that act there as synchronous clears"

# COVERAGE
# The block is built with 16 merge lanes, and the bench may not override parameters.
[[coverage.exclude]]
module = "rwc_merger"
text = ["group <= complete ? 4'd0 : group_now + 4'd1"]
reason = "With 16 lanes a crossing is merged in one cycle, so every merge cycle completes and the group count never advances."

[[coverage.exclude]]
module = "rwc_merger"
text = ["if (slot < 16) begin"]
reason = "With 16 lanes every lane maps to a slot below 16, so the guard for lanes past the last sector is only false in narrower builds."

[[coverage.exclude]]
module = "rwc_window_reader"
text = ["else if (spacing != 4'd0)"]
reason = "With 16 lanes the read spacing is loaded as zero, so the countdown between buffer reads never runs."
