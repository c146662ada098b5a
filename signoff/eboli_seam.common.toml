[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "addresses are word aligned, and no register field reaches above bit 8 of the write data"

[[allow]]
what = "constant_output"
names = ["reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]"]
reason = "no readable field lies in bits 9 to 15, and the version code of ID holds 0 there"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame.commit_ack", "u_frame.status_req", "u_reg.commit_req", "u_reg.status_ack"]
reason = "requests and acknowledges of the four-phase commit and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frame.status_payload"]
to = ["u_reg.status_value"]
reason = "the status snapshot is held while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg.commit_payload"]
to = ["u_frame.err_band", "u_frame.err_frame", "u_frame.pending"]
reason = "the commit payload is held while the request is high and taken on the synchronized request"
