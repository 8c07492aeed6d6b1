# laypnr runs every step of the stock flow in place of openroad
export OPENROAD_EXE = /usr/local/bin/laypnr
