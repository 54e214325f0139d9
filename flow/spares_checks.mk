# the project's own checks on release 1.2, after spares_top.mk
