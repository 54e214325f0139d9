# release 1.2 in the channel: spare groups as an eco on release 1.0's final
# channel database, after backend.mk
