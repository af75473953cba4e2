# release 1.2 on release 1.1's final layout: narrow reads, and the layout revision 0x32 in ID[7:0]
# all spares come from cluster 27, the cluster nearest the AHB-Lite slave's address decode

# base nets as release 1.1 has them: net, driver, then every load
net net5281 input5281/X _37156_/C
net net5266 input5266/X _37156_/A
net net5283 input5283/X _37155_/A_N
net _36376_ _37155_/Y _37157_/A
net _29779_ _66343_/Y place15709/A place15708/A _66344_/A _66365_/A _66369_/A _66421_/A
net _36378_ _37157_/Y _37159_/A _75156_/A2
net _36380_ _37159_/Y _37169_/A _37168_/C
net _29788_ _66352_/Y _66353_/B1
net _01461_ _66427_/Y u_ahb.ahb_hrdata\[0\]$_DFFE_PN0P_/D
net _01460_ _66422_/Y u_ahb.ahb_hrdata\[1\]$_DFFE_PN0P_/D

# what the base nets carry
#   net5281 ahb_hsize[0]   net5283 ahb_hsize[2]   net5266 ahb_haddr[0]
#   _36376_ ahb_hsize[2] or not ahb_hsize[1]      _29779_ low on a read transfer
#   _36378_ word access (hsize 2, haddr[1:0] 0)   _36380_ its inverse, release 1.1's address fault
#   _29788_ low on a read transfer of ID          _01461_, _01460_ next ahb_hrdata[0], [1] of release 1.1

# address fault: a read of size 0, or of size 1 at an even address, is no longer a fault. _29779_ stands for
# ahb_hwrite, which it equals in every transfer; outside a transfer the slave's response does not use the fault.
spare spare_c27_aoi212 a21oi A1=net5281 A2=net5266 B1=net5283 Y=eco_narrow_aligned
spare spare_c27_nand21 nand2 A=_36376_ B=eco_narrow_aligned Y=eco_narrow_n
spare spare_c27_oai211 o21ai A1=_29779_ A2=eco_narrow_n B1=_36380_ Y=eco_access_ok
spare spare_c27_inv1 inv A=eco_access_ok Y=eco_access_fault

# ID[1:0] from 2'b01 to 2'b10; the mux's A1 stays on its tie cell, which gives ID[0] = 0
spare spare_c27_inv2 inv A=_29788_ Y=eco_id_read
spare spare_c27_mux21 mux2 A0=_01461_ S=eco_id_read X=eco_read_data0
spare spare_c27_mux22 mux2 A0=_01460_ A1=eco_id_read S=eco_id_read X=eco_read_data1

# base inputs moved to patch nets: instance/pin, base net, patch net
move _75156_/A2 _36378_ eco_access_ok
move _37169_/A _36380_ eco_access_fault
move u_ahb.ahb_hrdata\[0\]$_DFFE_PN0P_/D _01461_ eco_read_data0
move u_ahb.ahb_hrdata\[1\]$_DFFE_PN0P_/D _01460_ eco_read_data1
