# ==============================================================================
# reconnect.tcl : spare-cell reconnections of release 1.4
# ==============================================================================

# Net names are those of release 1.3's final netlist. Register outputs are
# the scan flops' QN, so u_ctrl._0058_ is the inverted AHB reset flag and
# u_ctrl._0062_ the inverted sequencer busy.
#
#   u_ctrl._0381_             start capture in START_ARMING, outside the core reset
#   u_ctrl._0058_             synchronized AHB reset, inverted
#   u_ctrl.u_config_cdc._012_ synchronized AHB reset
#   u_ctrl._0382_             sequencer busy
#   u_ctrl.u_config_cdc._031_ next state[1] of the start capture
#   u_ctrl.u_config_cdc._032_ next state[2] of the start capture
#   net1298                   no AHB read in its data phase
#   _0920_                    AHB address above VERSION
#   _0921_                    AHB address other than ID
#   net3863                   read data bit 9 before its port buffer

# ------------------------------------------------------------------------------
# Arm request withheld while the AHB reset flag is high
# ------------------------------------------------------------------------------

use_spare  spare_c27_nand2_0  {A u_ctrl._0381_ B u_ctrl._0058_}  Y  eco_arm_request_n
use_spare  spare_c27_inv_0    {A eco_arm_request_n}              Y  eco_arm_request
move_load  u_ctrl.u_sequencer._284_  B  u_ctrl._0381_  eco_arm_request

# ------------------------------------------------------------------------------
# Capture dropped from START_ARMING (010 to START_DISCARD, 100)
# ------------------------------------------------------------------------------

# Discard when the flag is high and the sequencer has not taken the arm
use_spare  spare_c27_nand2_1  {A u_ctrl._0381_ B u_ctrl.u_config_cdc._012_}  Y  eco_arming_reset_n
use_spare  spare_c27_nor2_0   {A eco_arming_reset_n B u_ctrl._0382_}         Y  eco_discard

# State bit 1 cleared on a discard
use_spare  spare_c27_oai21_0  {A1 eco_arming_reset_n A2 u_ctrl._0382_ B u_ctrl.u_config_cdc._031_}  Y  eco_state_1_n
use_spare  spare_c27_inv_1    {A eco_state_1_n}  Y  eco_state_1
move_load  {u_ctrl.u_config_cdc.state\[1\]$_DFFE_PP_}  D  u_ctrl.u_config_cdc._031_  eco_state_1

# State bit 2 set on a discard
use_spare  spare_c27_nor2_1   {A u_ctrl.u_config_cdc._032_ B eco_discard}  Y  eco_state_2_n
use_spare  spare_c37_inv_0    {A eco_state_2_n}  Y  eco_state_2
move_load  {u_ctrl.u_config_cdc.state\[2\]$_DFFE_PP_}  D  u_ctrl.u_config_cdc._032_  eco_state_2

# ------------------------------------------------------------------------------
# VERSION 0x0001_0202
# ------------------------------------------------------------------------------

# Bit 8 is read as 1 from ID alone
move_load  _1267_  A3  _0920_  _0921_

# Bit 9 is read as 1 from VERSION as well
use_spare  spare_c26_nor2_0   {A net1298 B _0920_}  Y  eco_read_low
use_spare  spare_c26_aoi21_0  {A1 eco_read_low A2 _0921_ B net3863}  Y  eco_read_data_9_n
use_spare  spare_c26_inv_0    {A eco_read_data_9_n}  Y  eco_read_data_9
move_load  output4391  A  net3863  eco_read_data_9
