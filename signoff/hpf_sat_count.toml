include = "signoff/hpf.limits.toml"
name = "hpf_sat_count"
design = "build/sat_count/src/design.json"

[files]
synth = "build/sat_count/synth/synth.v"
odb = "build/sat_count/flow/final.odb"
gds = "build/sat_count/flow/final.gds"

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views_sat_count/hpf.lef"
built = "build/sat_count/handoff/hpf.lef"

[[rebuilt]]
committed = "views_sat_count/hpf_slow.lib"
built = "build/sat_count/handoff/hpf_slow.lib"

[[rebuilt]]
committed = "views_sat_count/hpf_fast.lib"
built = "build/sat_count/handoff/hpf_fast.lib"

[[rebuilt]]
committed = "views_sat_count/hpf_func_slow.sdc"
built = "build/sat_count/handoff/hpf_func_slow.sdc"

[[rebuilt]]
committed = "views_sat_count/hpf_func_fast.sdc"
built = "build/sat_count/handoff/hpf_func_fast.sdc"

[[rebuilt]]
committed = "views_sat_count/hpf_shift_slow.sdc"
built = "build/sat_count/handoff/hpf_shift_slow.sdc"

[[rebuilt]]
committed = "views_sat_count/hpf_shift_fast.sdc"
built = "build/sat_count/handoff/hpf_shift_fast.sdc"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpf_shift.sdc"]

# Test port budgets, chosen for this block
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 1.0]

# Shift: a quarter of the 40 ns period on every port but the clocks and rst_n
[[timing.port]]
name = ["scan_in", "scan_out", "sen_*", "prv_*", "res_*", "img_in_*", "img_out_*", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Line buffer SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, so the synthesized netlist has no chains"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through hpf_reset_sync on clk (u_core_reset) and on hclk (u_ahb_regs.u_core_reset_view)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so that the tester drives every reset pin directly"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request"]
reason = "four-phase request from hclk to core_clk through u_ahb_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.acknowledge_reg"]
reason = "acknowledge from core_clk back to hclk through u_ahb_regs.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hold_index", "u_ahb_regs.hold_write", "u_ahb_regs.hold_wdata"]
reason = "address, direction and write data are loaded no later than the request rises and held until the acknowledge has returned; the core uses them only in the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.read_data", "u_ahb_regs.response_error"]
reason = "read data and response are loaded on the core edge that raises the acknowledge and held until the next request; the slave takes them only once the synchronized acknowledge is high"

# Power
# The patched bench's runs take the copy's cases folder, which names them
[power]
workload = "test=workload,cases=cases"

# The release 1.2 power goal holds for the ECO too
[[goal]]
figure = "power_mw"
max = 68

# Release 1.2's routed database, which the ECO starts from
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO adds the SAT_COUNT registers and their own leaf clock buffers, and removes the cells of the old
# input cones of the registers that it rewires, which are dead once the new cones drive those registers.
except = [
    "u_ahb_regs.saturated_*",
    "clkbuf_sat_count_*",
    # Cells that the ECO removes, written by scripts/eco/frozen_except.py from the ECO's cell list
    "fanout16630",
    "fanout16632",
    "fanout16635",
    "fanout16636",
    "fanout16638",
    "fanout17018",
    "fanout17019",
    "fanout17020",
    "fanout17162",
    "fanout17163",
    "fanout17164",
    "fanout17166",
    "fanout17172",
    "fanout19317",
    "fanout19320",
    "fanout19321",
    "fanout19322",
    "fanout19323",
    "fanout19325",
    "fanout20242",
    "fanout20246",
    "u_ahb_regs.cell_1000",
    "u_ahb_regs.cell_1001",
    "u_ahb_regs.cell_1002",
    "u_ahb_regs.cell_1003",
    "u_ahb_regs.cell_1004",
    "u_ahb_regs.cell_1097",
    "u_ahb_regs.cell_1098",
    "u_ahb_regs.cell_1109",
    "u_ahb_regs.cell_1110",
    "u_ahb_regs.cell_1142",
    "u_ahb_regs.cell_1143",
    "u_ahb_regs.cell_1144",
    "u_ahb_regs.cell_1145",
    "u_ahb_regs.cell_1146",
    "u_ahb_regs.cell_1147",
    "u_ahb_regs.cell_1148",
    "u_ahb_regs.cell_1149",
    "u_ahb_regs.cell_1150",
    "u_ahb_regs.cell_1151",
    "u_ahb_regs.cell_1152",
    "u_ahb_regs.cell_1157",
    "u_ahb_regs.cell_1158",
    "u_ahb_regs.cell_1159",
    "u_ahb_regs.cell_1160",
    "u_ahb_regs.cell_42",
    "u_ahb_regs.cell_43",
    "u_ahb_regs.cell_44",
    "u_ahb_regs.cell_45",
    "u_ahb_regs.cell_46",
    "u_ahb_regs.cell_47",
    "u_ahb_regs.cell_48",
    "u_ahb_regs.cell_49",
    "u_ahb_regs.cell_50",
    "u_ahb_regs.cell_51",
    "u_ahb_regs.cell_52",
    "u_ahb_regs.cell_53",
    "u_ahb_regs.cell_54",
    "u_ahb_regs.cell_55",
    "u_ahb_regs.cell_56",
    "u_ahb_regs.cell_57",
    "u_ahb_regs.cell_58",
    "u_ahb_regs.cell_59",
    "u_ahb_regs.cell_60",
    "u_ahb_regs.cell_61",
    "u_ahb_regs.cell_62",
    "u_ahb_regs.cell_63",
    "u_ahb_regs.cell_64",
    "u_ahb_regs.cell_66",
    "u_ahb_regs.cell_67",
    "u_ahb_regs.cell_68",
    "u_ahb_regs.cell_705",
    "u_ahb_regs.cell_706",
    "u_ahb_regs.cell_707",
    "u_ahb_regs.cell_709",
    "u_ahb_regs.cell_710",
    "u_ahb_regs.cell_711",
    "u_ahb_regs.cell_712",
    "u_ahb_regs.cell_713",
    "u_ahb_regs.cell_714",
    "u_ahb_regs.cell_715",
    "u_ahb_regs.cell_716",
    "u_ahb_regs.cell_717",
    "u_ahb_regs.cell_718",
    "u_ahb_regs.cell_719",
    "u_ahb_regs.cell_720",
    "u_ahb_regs.cell_721",
    "u_ahb_regs.cell_722",
    "u_ahb_regs.cell_723",
    "u_ahb_regs.cell_724",
    "u_ahb_regs.cell_725",
    "u_ahb_regs.cell_726",
    "u_ahb_regs.cell_727",
    "u_ahb_regs.cell_728",
    "u_ahb_regs.cell_729",
    "u_ahb_regs.cell_730",
    "u_ahb_regs.cell_731",
    "u_ahb_regs.cell_732",
    "u_ahb_regs.cell_733",
    "u_ahb_regs.cell_734",
    "u_ahb_regs.cell_735",
    "u_ahb_regs.cell_736",
    "u_ahb_regs.cell_737",
    "u_ahb_regs.cell_738",
    "u_ahb_regs.cell_739",
    "u_ahb_regs.cell_740",
    "u_ahb_regs.cell_741",
    "u_ahb_regs.cell_742",
    "u_ahb_regs.cell_743",
    "u_ahb_regs.cell_744",
    "u_ahb_regs.cell_745",
    "u_ahb_regs.cell_746",
    "u_ahb_regs.cell_747",
    "u_ahb_regs.cell_748",
    "u_ahb_regs.cell_749",
    "u_ahb_regs.cell_750",
    "u_ahb_regs.cell_751",
    "u_ahb_regs.cell_752",
    "u_ahb_regs.cell_753",
    "u_ahb_regs.cell_754",
    "u_ahb_regs.cell_755",
    "u_ahb_regs.cell_756",
    "u_ahb_regs.cell_757",
    "u_ahb_regs.cell_758",
    "u_ahb_regs.cell_759",
    "u_ahb_regs.cell_760",
    "u_ahb_regs.cell_761",
    "u_ahb_regs.cell_762",
    "u_ahb_regs.cell_763",
    "u_ahb_regs.cell_764",
    "u_ahb_regs.cell_765",
    "u_ahb_regs.cell_766",
    "u_ahb_regs.cell_793",
    "u_ahb_regs.cell_794",
    "u_ahb_regs.cell_796",
    "u_ahb_regs.cell_797",
    "u_ahb_regs.cell_798",
    "u_ahb_regs.cell_799",
    "u_ahb_regs.cell_800",
    "u_ahb_regs.cell_801",
    "u_ahb_regs.cell_802",
    "u_ahb_regs.cell_803",
    "u_ahb_regs.cell_804",
    "u_ahb_regs.cell_805",
    "u_ahb_regs.cell_806",
    "u_ahb_regs.cell_807",
    "u_ahb_regs.cell_808",
    "u_ahb_regs.cell_809",
    "u_ahb_regs.cell_811",
    "u_ahb_regs.cell_812",
    "u_ahb_regs.cell_813",
    "u_ahb_regs.cell_814",
    "u_ahb_regs.cell_815",
    "u_ahb_regs.cell_816",
    "u_ahb_regs.cell_817",
    "u_ahb_regs.cell_818",
    "u_ahb_regs.cell_819",
    "u_ahb_regs.cell_820",
    "u_ahb_regs.cell_821",
    "u_ahb_regs.cell_822",
    "u_ahb_regs.cell_823",
    "u_ahb_regs.cell_824",
    "u_ahb_regs.cell_826",
    "u_ahb_regs.cell_827",
    "u_ahb_regs.cell_828",
    "u_ahb_regs.cell_829",
    "u_ahb_regs.cell_830",
    "u_ahb_regs.cell_831",
    "u_ahb_regs.cell_832",
    "u_ahb_regs.cell_833",
    "u_ahb_regs.cell_834",
    "u_ahb_regs.cell_835",
    "u_ahb_regs.cell_836",
    "u_ahb_regs.cell_837",
    "u_ahb_regs.cell_838",
    "u_ahb_regs.cell_839",
    "u_ahb_regs.cell_841",
    "u_ahb_regs.cell_842",
    "u_ahb_regs.cell_843",
    "u_ahb_regs.cell_844",
    "u_ahb_regs.cell_845",
    "u_ahb_regs.cell_846",
    "u_ahb_regs.cell_847",
    "u_ahb_regs.cell_848",
    "u_ahb_regs.cell_849",
    "u_ahb_regs.cell_850",
    "u_ahb_regs.cell_851",
    "u_ahb_regs.cell_852",
    "u_ahb_regs.cell_853",
    "u_ahb_regs.cell_854",
    "u_ahb_regs.cell_855",
    "u_ahb_regs.cell_856",
    "u_ahb_regs.cell_857",
    "u_ahb_regs.cell_858",
    "u_ahb_regs.cell_859",
    "u_ahb_regs.cell_860",
    "u_ahb_regs.cell_861",
    "u_ahb_regs.cell_862",
    "u_ahb_regs.cell_863",
    "u_ahb_regs.cell_864",
    "u_ahb_regs.cell_865",
    "u_ahb_regs.cell_866",
    "u_ahb_regs.cell_867",
    "u_ahb_regs.cell_868",
    "u_ahb_regs.cell_869",
    "u_ahb_regs.cell_870",
    "u_ahb_regs.cell_871",
    "u_ahb_regs.cell_872",
    "u_ahb_regs.cell_873",
    "u_ahb_regs.cell_874",
    "u_ahb_regs.cell_875",
    "u_ahb_regs.cell_876",
    "u_ahb_regs.cell_877",
    "u_ahb_regs.cell_878",
    "u_ahb_regs.cell_879",
    "u_ahb_regs.cell_880",
    "u_ahb_regs.cell_881",
    "u_ahb_regs.cell_882",
    "u_ahb_regs.cell_883",
    "u_ahb_regs.cell_884",
    "u_ahb_regs.cell_885",
    "u_ahb_regs.cell_886",
    "u_ahb_regs.cell_887",
    "u_ahb_regs.cell_888",
    "u_ahb_regs.cell_889",
    "u_ahb_regs.cell_890",
    "u_ahb_regs.cell_891",
    "u_ahb_regs.cell_892",
    "u_ahb_regs.cell_893",
    "u_ahb_regs.cell_894",
    "u_ahb_regs.cell_895",
    "u_ahb_regs.cell_897",
    "u_ahb_regs.cell_898",
    "u_ahb_regs.cell_899",
    "u_ahb_regs.cell_900",
    "u_ahb_regs.cell_901",
    "u_ahb_regs.cell_902",
    "u_ahb_regs.cell_903",
    "u_ahb_regs.cell_904",
    "u_ahb_regs.cell_905",
    "u_ahb_regs.cell_906",
    "u_ahb_regs.cell_907",
    "u_ahb_regs.cell_908",
    "u_ahb_regs.cell_909",
    "u_ahb_regs.cell_910",
    "u_ahb_regs.cell_911",
    "u_ahb_regs.cell_912",
    "u_ahb_regs.cell_913",
    "u_ahb_regs.cell_914",
    "u_ahb_regs.cell_915",
    "u_ahb_regs.cell_916",
    "u_ahb_regs.cell_917",
    "u_ahb_regs.cell_918",
    "u_ahb_regs.cell_920",
    "u_ahb_regs.cell_921",
    "u_ahb_regs.cell_922",
    "u_ahb_regs.cell_923",
    "u_ahb_regs.cell_925",
    "u_ahb_regs.cell_926",
    "u_ahb_regs.cell_927",
    "u_ahb_regs.cell_928",
    "u_ahb_regs.cell_929",
    "u_ahb_regs.cell_930",
    "u_ahb_regs.cell_931",
    "u_ahb_regs.cell_932",
    "u_ahb_regs.cell_933",
    "u_ahb_regs.cell_934",
    "u_ahb_regs.cell_935",
    "u_ahb_regs.cell_936",
    "u_ahb_regs.cell_937",
    "u_ahb_regs.cell_938",
    "u_ahb_regs.cell_939",
    "u_ahb_regs.cell_940",
    "u_ahb_regs.cell_941",
    "u_ahb_regs.cell_942",
    "u_ahb_regs.cell_944",
    "u_ahb_regs.cell_945",
    "u_ahb_regs.cell_946",
    "u_ahb_regs.cell_947",
    "u_ahb_regs.cell_948",
    "u_ahb_regs.cell_950",
    "u_ahb_regs.cell_951",
    "u_ahb_regs.cell_952",
    "u_ahb_regs.cell_953",
    "u_ahb_regs.cell_954",
    "u_ahb_regs.cell_955",
    "u_ahb_regs.cell_956",
    "u_ahb_regs.cell_957",
    "u_ahb_regs.cell_958",
    "u_ahb_regs.cell_959",
    "u_ahb_regs.cell_960",
    "u_ahb_regs.cell_961",
    "u_ahb_regs.cell_963",
    "u_ahb_regs.cell_964",
    "u_ahb_regs.cell_965",
    "u_ahb_regs.cell_966",
    "u_ahb_regs.cell_967",
    "u_ahb_regs.cell_968",
    "u_ahb_regs.cell_969",
    "u_ahb_regs.cell_970",
    "u_ahb_regs.cell_971",
    "u_ahb_regs.cell_972",
    "u_ahb_regs.cell_973",
    "u_ahb_regs.cell_974",
    "u_ahb_regs.cell_975",
    "u_ahb_regs.cell_976",
    "u_ahb_regs.cell_977",
    "u_ahb_regs.cell_978",
    "u_ahb_regs.cell_979",
    "u_ahb_regs.cell_980",
    "u_ahb_regs.cell_981",
    "u_ahb_regs.cell_982",
    "u_ahb_regs.cell_983",
    "u_ahb_regs.cell_984",
    "u_ahb_regs.cell_986",
    "u_ahb_regs.cell_987",
    "u_ahb_regs.cell_988",
    "u_ahb_regs.cell_989",
    "u_ahb_regs.cell_990",
    "u_ahb_regs.cell_991",
    "u_ahb_regs.cell_992",
    "u_ahb_regs.cell_993",
    "u_ahb_regs.cell_994",
    "u_ahb_regs.cell_995",
    "u_ahb_regs.cell_996",
    "u_ahb_regs.cell_997",
    "u_ahb_regs.cell_998",
    "u_ahb_regs.cell_999",
    "u_detector.cell_4889",
    "u_detector.cell_4890",
    # End of the removed cells
]
reason = "the ECO adds the SAT_COUNT registers (u_ahb_regs.saturated_running and saturated_count), which the tree did not clock, and their leaf clock buffers clkbuf_sat_count_*, hung on branch nets of the tree with a free load. It removes the start cells of the old input cones of the read data bits and of the fabric registers behind the address decode (flow/sat_count_eco.tcl, step 1), which drive nothing once the patched cones drive those registers. No start cell is sized."

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# At most twice the cells of the changed logic in the patched synthesis: the cells of the changed registers'
# input cones and the new registers (the ECO's summary), doubled by scripts/eco/frozen_except.py. The figure
# counts the ECO's clock, repair and antenna cells too.
[[goal]]
figure = "cells_added"
max = 1230

# Coverage
[[coverage.exclude]]
module = "hpf_ahb_regs"
text = ["if (hold_index[3]) begin"]
reason = "the else arm of the weight test in the read multiplexer's default item cannot run: hold_index is loaded only when a transfer opens, and a transfer opens only for a mapped address. Word index 6 (0x018) is SAT_COUNT's own item, so only word index 7 (0x01C) is unmapped below the weights, and it never reaches the test. The match takes the whole line, whose then arm every weight read covers"

# Inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite htrans[0] tells SEQ from NONSEQ and IDLE from BUSY; the slave treats every transfer alike and needs only htrans[1]"

[[allow]]
what = "unread_input"
names = ["hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 28 (HEIGHT ends at bit 27 and WEIGHT entries at bit 28), so the top three write-data bits are never stored"
