# Release 1.0's final layout, written by scripts/layout_digest.py from the final DEF
# of the release build (layout of commit 231d63f)
components 126916
placement 32de745b84fa32ff49b17e26e501279c
nets 36737
wiring bd6596c581b2fbb77aee62632bcb5e6e
