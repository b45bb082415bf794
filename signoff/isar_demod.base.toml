# Isar-Demod sign-off, base revision

design = "design.json"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[6]"]
reason = """HYP_CTRL[6:4] is reserved in the base revision, so write data bit 6
is not stored."""
