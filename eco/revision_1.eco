# metal revision 1: gates in spare cell masters, one a line
#   gate master pin=source ... [> sink ...]
# A source is an output pin of the base (instance/pin), the name of another
# gate, or "low" for an input that stays on its cluster's tie-low cell. A sink
# is an input pin of the base that leaves its net for the gate's output.
# Inputs that are not named stay tied low. An "avoid" line keeps spares out
# of the binding.
#
# The base's M2 wire of net6336 crosses spare_c68_maj_21 where the detailed
# router reaches its output, which left a short that 64 iterations did not
# mend.
avoid spare_c68_maj_21

# count clears: each count's eight next-state gates (AND2 with the inverted
# ring reset) take the reset and the clear bit together; the reset comes from
# the inverted reset net at the counters (place5997) to keep its wire short
table_clear AOI22x1 A1=drops_write A2=input120/Y B1=reset_local B2=reset_local > _164223_/A _164221_/A _164217_/A _164211_/A _164206_/A _164202_/A _164197_/A _172859_/A
command_clear AOI22x1 A1=drops_write A2=input182/Y B1=reset_local B2=reset_local > _164259_/A _164257_/A _164253_/A _164248_/A _164243_/A _164239_/A _164234_/A _172854_/A
resync_clear AOI22x1 A1=drops_write A2=input136/Y B1=reset_local B2=reset_local > _164295_/A _164293_/A _164289_/A _164284_/A _164279_/A _164275_/A _164270_/A _172849_/A

# response status OK for a DROPS write and a REVISION read
status_bit0 MAJx2 A=status_clear B=_162813_/Y C=low > u_ring_node.out_data[48]$_DFF_P_/D
status_bit1 MAJx2 A=status_clear B=_162802_/Y C=low > u_ring_node.out_data[49]$_DFF_P_/D

# revision number 1, one tie cell a bit
revision_bit0 AO21x1 A1=revision_read A2=revision_one B=_164004_/Y > u_ring_node.out_data[0]$_DFF_P_/D
revision_bit1 AO21x1 A1=revision_read A2=low B=_163966_/Y > u_ring_node.out_data[1]$_DFF_P_/D
revision_bit2 AO21x1 A1=revision_read A2=low B=_163928_/Y > u_ring_node.out_data[2]$_DFF_P_/D
revision_bit3 AO21x1 A1=revision_read A2=low B=_163891_/Y > u_ring_node.out_data[3]$_DFF_P_/D
revision_bit4 AO21x1 A1=revision_read A2=low B=_163854_/Y > u_ring_node.out_data[4]$_DFF_P_/D
revision_bit5 AO21x1 A1=revision_read A2=low B=_163817_/Y > u_ring_node.out_data[5]$_DFF_P_/D
revision_bit6 AO21x1 A1=revision_read A2=low B=_163780_/Y > u_ring_node.out_data[6]$_DFF_P_/D
revision_bit7 AO21x1 A1=revision_read A2=low B=_163743_/Y > u_ring_node.out_data[7]$_DFF_P_/D
revision_one TIEHIx1

# slew: the address decode net of _162825_ (OR3x1, RVT since the leakage
# ECO) drives 19 loads at 316 ps; a buffer takes the eight east of x = 48 um
decode_split BUFx2 A=_162825_/Y > _163364_/A2 _163114_/A2 _163333_/A2 _163467_/A2 _163541_/A2 _163834_/A2 _163871_/A2 place6238/A

# decode, bound after the gates above so that each lies between its sources
# and its loads
reset_local INVx1 A=place5997/Y

# DROPS write: a ring write to 0x0004 (_089193_/Y is low on a write request,
# _162778_/Y low on address 4)
drops_write NOR2x1 A=_089193_/Y B=_162778_/Y

# REVISION read: a ring read of 0x0007 (_089160_/Y and _089164_/Y are high
# while address bits 7:4 and 15:7 are zero, _089153_/Y on bits 1:0 set,
# _162776_/Y low on bit 2 set and bit 3 clear)
request_missing NAND3x1 A=_089144_/Y B=_089146_/Y C=_089150_/Y
read_request NOR2x1 A=request_missing B=input178/Y
lower_three NAND3x1 A=_089160_/Y B=_089164_/Y C=_089153_/Y
address_seven NOR2x1 A=lower_three B=_162776_/Y
revision_read MAJx2 A=read_request B=address_seven C=low
status_clear NOR2x1 A=drops_write B=revision_read
