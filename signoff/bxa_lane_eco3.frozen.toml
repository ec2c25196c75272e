# Frozen exceptions of bxa_lane_eco3, written by eco/eco2_frozen.py from
# the ECO's change report. Rewrite it with make eco3-frozen after the ECO changes.
[frozen]
reason = """eco3_clock_leaf_*: leaf buffers that ECO 3 adds for its new registers; 164 named cells: registers that ECO 3's patch adds, new sinks of the clock tree; 2093 named start cells: gates left dead once the changed registers took their new cones"""
except = [
  "eco3_clock_leaf_*",
  # registers that ECO 3's patch adds, new sinks of the clock tree
  "g_bank[0].u_queue.entries[4][0]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][10]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][11]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][12]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][13]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][14]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][15]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][16]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][17]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][18]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][19]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][1]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][20]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][21]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][22]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][23]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][24]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][25]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][26]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][27]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][28]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][29]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][2]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][30]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][31]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][32]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][33]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][34]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][35]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][36]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][37]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][38]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][39]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][3]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][40]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][4]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][5]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][6]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][7]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][8]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[4][9]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][0]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][10]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][11]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][12]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][13]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][14]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][15]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][16]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][17]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][18]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][19]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][1]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][20]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][21]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][22]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][23]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][24]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][25]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][26]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][27]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][28]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][29]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][2]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][30]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][31]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][32]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][33]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][34]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][35]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][36]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][37]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][38]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][39]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][3]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][40]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][4]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][5]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][6]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][7]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][8]$_DFFE_PP_",
  "g_bank[0].u_queue.entries[5][9]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][0]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][10]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][11]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][12]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][13]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][14]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][15]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][16]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][17]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][18]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][19]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][1]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][20]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][21]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][22]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][23]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][24]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][25]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][26]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][27]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][28]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][29]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][2]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][30]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][31]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][32]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][33]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][34]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][35]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][36]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][37]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][38]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][39]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][3]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][40]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][4]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][5]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][6]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][7]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][8]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[4][9]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][0]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][10]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][11]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][12]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][13]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][14]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][15]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][16]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][17]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][18]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][19]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][1]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][20]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][21]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][22]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][23]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][24]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][25]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][26]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][27]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][28]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][29]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][2]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][30]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][31]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][32]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][33]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][34]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][35]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][36]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][37]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][38]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][39]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][3]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][40]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][4]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][5]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][6]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][7]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][8]$_DFFE_PP_",
  "g_bank[1].u_queue.entries[5][9]$_DFFE_PP_",
  # gates left dead once the changed registers took their new cones
  "_25101_",
  "_25102_",
  "_25103_",
  "_25105_",
  "_25106_",
  "_25109_",
  "_25110_",
  "_25111_",
  "_25112_",
  "_25113_",
  "_25114_",
  "_25115_",
  "_25116_",
  "_25117_",
  "_25118_",
  "_25119_",
  "_25120_",
  "_25121_",
  "_25122_",
  "_25361_",
  "_25364_",
  "_25487_",
  "_25488_",
  "_25489_",
  "_25491_",
  "_25492_",
  "_25494_",
  "_25495_",
  "_25501_",
  "_25508_",
  "_25509_",
  "_25510_",
  "_25511_",
  "_25512_",
  "_25514_",
  "_25515_",
  "_25516_",
  "_25517_",
  "_25518_",
  "_25519_",
  "_25520_",
  "_25521_",
  "_25522_",
  "_25523_",
  "_25566_",
  "_25567_",
  "_27636_",
  "_27646_",
  "_27647_",
  "_27648_",
  "_27660_",
  "_27668_",
  "_27669_",
  "_27670_",
  "_27671_",
  "_27672_",
  "_27673_",
  "_27674_",
  "_27675_",
  "_27676_",
  "_27677_",
  "_27678_",
  "_28114_",
  "_30810_",
  "_30813_",
  "_30814_",
  "_30913_",
  "_30940_",
  "_30941_",
  "_30942_",
  "_30943_",
  "_30944_",
  "_30945_",
  "_30980_",
  "_30981_",
  "_30983_",
  "_30984_",
  "_30986_",
  "_31048_",
  "_31049_",
  "_31051_",
  "_31065_",
  "_31066_",
  "_31067_",
  "_31068_",
  "_31069_",
  "_31070_",
  "_31084_",
  "_31086_",
  "_31087_",
  "_31088_",
  "_31089_",
  "_31090_",
  "_31091_",
  "_31092_",
  "_31093_",
  "_31094_",
  "_31095_",
  "_31096_",
  "_31158_",
  "_31159_",
  "_31160_",
  "_31161_",
  "_31163_",
  "_31191_",
  "_31192_",
  "_31193_",
  "_31194_",
  "_31195_",
  "_31196_",
  "_31197_",
  "_31198_",
  "_31199_",
  "_31200_",
  "_31201_",
  "_31215_",
  "_31275_",
  "_31276_",
  "_31277_",
  "_31278_",
  "_31279_",
  "_31280_",
  "_31336_",
  "_31374_",
  "_31375_",
  "_31376_",
  "_31377_",
  "_31378_",
  "_31379_",
  "_31380_",
  "_31382_",
  "_31417_",
  "_31418_",
  "_31419_",
  "_31420_",
  "_31422_",
  "_31442_",
  "_31443_",
  "_31444_",
  "_31445_",
  "_31478_",
  "_31493_",
  "_31494_",
  "_31495_",
  "_31496_",
  "_31498_",
  "_31508_",
  "_31657_",
  "_31658_",
  "_31659_",
  "_31660_",
  "_31661_",
  "_31662_",
  "_31664_",
  "_31665_",
  "_31668_",
  "_31669_",
  "_31693_",
  "_31694_",
  "_31695_",
  "_31702_",
  "_31703_",
  "_31707_",
  "_31708_",
  "_31715_",
  "_31724_",
  "_31725_",
  "_31726_",
  "_31727_",
  "_31729_",
  "_31730_",
  "_31792_",
  "_31808_",
  "_31851_",
  "_31852_",
  "_31853_",
  "_31854_",
  "_31855_",
  "_31856_",
  "_31857_",
  "_31859_",
  "_31866_",
  "_31867_",
  "_31868_",
  "_31869_",
  "_31871_",
  "_31872_",
  "_31874_",
  "_31875_",
  "_31878_",
  "_31895_",
  "_31896_",
  "_31898_",
  "_31910_",
  "_31944_",
  "_31945_",
  "_31946_",
  "_31947_",
  "_31949_",
  "_31969_",
  "_31970_",
  "_31971_",
  "_31972_",
  "_31973_",
  "_31974_",
  "_31975_",
  "_31976_",
  "_31986_",
  "_31987_",
  "_31988_",
  "_31989_",
  "_31991_",
  "_32043_",
  "_32058_",
  "_32066_",
  "_32067_",
  "_32069_",
  "_32070_",
  "_32071_",
  "_32072_",
  "_32073_",
  "_32074_",
  "_32075_",
  "_32076_",
  "_32077_",
  "_32078_",
  "_32100_",
  "_32116_",
  "_32128_",
  "_32176_",
  "_32183_",
  "_32186_",
  "_32187_",
  "_32188_",
  "_32189_",
  "_32190_",
  "_32191_",
  "_32192_",
  "_32193_",
  "_32194_",
  "_32195_",
  "_32196_",
  "_32319_",
  "_32320_",
  "_32321_",
  "_32322_",
  "_32324_",
  "_32325_",
  "_32327_",
  "_32328_",
  "_32331_",
  "_32332_",
  "_32719_",
  "_32720_",
  "_32723_",
  "_32730_",
  "_32736_",
  "_32739_",
  "_32740_",
  "_32741_",
  "_32743_",
  "_32744_",
  "_32745_",
  "_32747_",
  "_32753_",
  "_32754_",
  "_32756_",
  "_32757_",
  "_32758_",
  "_32761_",
  "_32762_",
  "_32766_",
  "_32767_",
  "_32770_",
  "_32771_",
  "_32774_",
  "_32775_",
  "_32777_",
  "_32778_",
  "_32779_",
  "_32780_",
  "_32782_",
  "_32783_",
  "_32784_",
  "_32786_",
  "_32788_",
  "_32789_",
  "_32792_",
  "_32793_",
  "_32803_",
  "_32804_",
  "_32806_",
  "_32807_",
  "_32812_",
  "_32813_",
  "_32816_",
  "_32817_",
  "_32820_",
  "_32821_",
  "_32824_",
  "_32825_",
  "_32826_",
  "_32829_",
  "_32830_",
  "_32835_",
  "_32836_",
  "_32839_",
  "_32840_",
  "_32843_",
  "_32844_",
  "_32847_",
  "_32848_",
  "_32851_",
  "_32852_",
  "_32855_",
  "_32856_",
  "_32858_",
  "_32859_",
  "_32860_",
  "_32862_",
  "_32863_",
  "_32864_",
  "_32865_",
  "_32868_",
  "_32869_",
  "_32871_",
  "_32872_",
  "_32873_",
  "_32876_",
  "_32877_",
  "_32880_",
  "_32881_",
  "_32883_",
  "_32884_",
  "_32885_",
  "_32887_",
  "_32888_",
  "_32889_",
  "_32891_",
  "_32892_",
  "_32893_",
  "_32896_",
  "_32897_",
  "_32899_",
  "_32900_",
  "_32903_",
  "_32904_",
  "_32907_",
  "_32908_",
  "_32909_",
  "_32910_",
  "_32911_",
  "_32912_",
  "_32915_",
  "_32916_",
  "_32918_",
  "_32919_",
  "_32920_",
  "_32921_",
  "_32922_",
  "_32923_",
  "_32924_",
  "_32925_",
  "_32926_",
  "_32928_",
  "_32929_",
  "_32930_",
  "_32931_",
  "_32932_",
  "_32933_",
  "_32935_",
  "_32936_",
  "_32937_",
  "_33108_",
  "_33110_",
  "_33113_",
  "_33114_",
  "_33115_",
  "_33116_",
  "_33117_",
  "_33118_",
  "_33119_",
  "_33120_",
  "_33121_",
  "_33122_",
  "_33123_",
  "_33125_",
  "_33126_",
  "_33127_",
  "_33129_",
  "_33133_",
  "_33145_",
  "_33148_",
  "_33155_",
  "_33156_",
  "_33161_",
  "_33162_",
  "_33163_",
  "_33164_",
  "_33165_",
  "_33166_",
  "_33169_",
  "_33170_",
  "_33173_",
  "_33174_",
  "_33175_",
  "_33176_",
  "_33177_",
  "_33178_",
  "_33179_",
  "_33180_",
  "_33181_",
  "_33182_",
  "_33185_",
  "_33186_",
  "_33189_",
  "_33190_",
  "_33196_",
  "_33197_",
  "_33200_",
  "_33201_",
  "_33207_",
  "_33208_",
  "_33209_",
  "_33210_",
  "_33213_",
  "_33214_",
  "_33218_",
  "_33220_",
  "_33223_",
  "_33224_",
  "_33225_",
  "_33227_",
  "_33228_",
  "_33229_",
  "_33231_",
  "_33232_",
  "_33235_",
  "_33236_",
  "_33240_",
  "_33241_",
  "_33243_",
  "_33245_",
  "_33246_",
  "_33249_",
  "_33250_",
  "_33253_",
  "_33254_",
  "_33255_",
  "_33256_",
  "_33257_",
  "_33258_",
  "_33261_",
  "_33262_",
  "_33263_",
  "_33264_",
  "_33265_",
  "_33266_",
  "_33269_",
  "_33270_",
  "_33275_",
  "_33276_",
  "_33279_",
  "_33280_",
  "_33284_",
  "_33285_",
  "_33288_",
  "_33289_",
  "_33292_",
  "_33293_",
  "_33297_",
  "_33298_",
  "_33301_",
  "_33302_",
  "_33303_",
  "_33305_",
  "_33306_",
  "_33307_",
  "_33309_",
  "_33310_",
  "_33311_",
  "_33312_",
  "_33313_",
  "_33314_",
  "_33315_",
  "_33316_",
  "_33317_",
  "_33318_",
  "_33319_",
  "_33321_",
  "_33322_",
  "_33324_",
  "_33325_",
  "_33326_",
  "_33328_",
  "_33329_",
  "_34641_",
  "_34642_",
  "_34643_",
  "_34644_",
  "_34645_",
  "_34647_",
  "_34648_",
  "_34649_",
  "_34651_",
  "_34652_",
  "_34653_",
  "_34654_",
  "_34655_",
  "_34656_",
  "_34657_",
  "_34658_",
  "_34659_",
  "_34660_",
  "_34661_",
  "_34662_",
  "_34663_",
  "_34664_",
  "_34665_",
  "_34666_",
  "_34667_",
  "_34668_",
  "_34669_",
  "_34670_",
  "_34671_",
  "_34672_",
  "_34673_",
  "_34674_",
  "_34675_",
  "_34676_",
  "_34677_",
  "_34678_",
  "_34679_",
  "_34680_",
  "_34681_",
  "_34682_",
  "_34683_",
  "_34684_",
  "_34685_",
  "_34686_",
  "_34687_",
  "_34688_",
  "_34689_",
  "_34690_",
  "_34691_",
  "_34692_",
  "_34693_",
  "_34694_",
  "_34695_",
  "_34696_",
  "_34697_",
  "_34698_",
  "_34699_",
  "_34700_",
  "_34701_",
  "_34702_",
  "_34703_",
  "_34704_",
  "_34705_",
  "_34706_",
  "_34707_",
  "_34708_",
  "_34709_",
  "_34710_",
  "_34711_",
  "_34712_",
  "_34713_",
  "_34714_",
  "_34715_",
  "_34716_",
  "_34717_",
  "_34718_",
  "_34719_",
  "_34720_",
  "_34721_",
  "_34722_",
  "_34723_",
  "_34724_",
  "_34725_",
  "_34727_",
  "_34728_",
  "_34729_",
  "_34730_",
  "_34731_",
  "_34732_",
  "_34733_",
  "_34734_",
  "_34735_",
  "_34736_",
  "_34737_",
  "_34738_",
  "_34739_",
  "_34740_",
  "_34741_",
  "_34742_",
  "_34743_",
  "_34744_",
  "_34745_",
  "_34746_",
  "_34747_",
  "_34748_",
  "_34749_",
  "_34750_",
  "_34751_",
  "_34752_",
  "_34753_",
  "_34754_",
  "_34755_",
  "_34756_",
  "_34757_",
  "_34758_",
  "_34759_",
  "_34760_",
  "_34761_",
  "_34762_",
  "_34763_",
  "_34764_",
  "_34765_",
  "_34766_",
  "_34767_",
  "_34768_",
  "_34769_",
  "_34770_",
  "_34771_",
  "_34772_",
  "_34773_",
  "_34774_",
  "_34775_",
  "_34776_",
  "_34777_",
  "_34778_",
  "_34779_",
  "_34780_",
  "_34781_",
  "_34782_",
  "_34783_",
  "_34784_",
  "_34785_",
  "_34786_",
  "_34787_",
  "_34788_",
  "_34789_",
  "_34790_",
  "_34791_",
  "_34792_",
  "_34793_",
  "_34794_",
  "_34795_",
  "_34796_",
  "_34797_",
  "_34798_",
  "_34799_",
  "_34800_",
  "_34801_",
  "_34802_",
  "_34803_",
  "_34804_",
  "_34805_",
  "_34806_",
  "_34807_",
  "_34808_",
  "_34809_",
  "_35550_",
  "_35551_",
  "_35552_",
  "_35553_",
  "_35554_",
  "_35555_",
  "_35556_",
  "_35557_",
  "_35558_",
  "_35559_",
  "_35560_",
  "_35561_",
  "_35562_",
  "_35563_",
  "_35564_",
  "_35565_",
  "_35566_",
  "_35567_",
  "_35568_",
  "_35569_",
  "_35570_",
  "_35571_",
  "_35572_",
  "_35573_",
  "_35574_",
  "_35575_",
  "_35576_",
  "_35577_",
  "_35578_",
  "_35579_",
  "_35580_",
  "_35581_",
  "_35582_",
  "_35583_",
  "_35584_",
  "_35585_",
  "_35586_",
  "_35587_",
  "_35588_",
  "_35589_",
  "_35590_",
  "_35591_",
  "_35592_",
  "_35593_",
  "_35594_",
  "_35595_",
  "_35596_",
  "_35597_",
  "_35598_",
  "_35599_",
  "_35600_",
  "_35601_",
  "_35602_",
  "_35603_",
  "_35604_",
  "_35605_",
  "_35606_",
  "_35607_",
  "_35608_",
  "_35609_",
  "_35610_",
  "_35611_",
  "_35612_",
  "_35613_",
  "_35614_",
  "_35615_",
  "_35616_",
  "_35617_",
  "_35618_",
  "_35619_",
  "_35620_",
  "_35621_",
  "_35622_",
  "_35623_",
  "_35624_",
  "_35625_",
  "_35626_",
  "_35627_",
  "_35628_",
  "_35629_",
  "_35630_",
  "_35631_",
  "_35632_",
  "_35633_",
  "_35634_",
  "_35635_",
  "_35636_",
  "_35637_",
  "_35638_",
  "_35639_",
  "_35640_",
  "_35641_",
  "_35642_",
  "_35643_",
  "_35644_",
  "_35645_",
  "_35646_",
  "_35647_",
  "_35648_",
  "_35649_",
  "_35650_",
  "_35651_",
  "_35652_",
  "_35653_",
  "_35654_",
  "_35655_",
  "_35656_",
  "_35657_",
  "_35658_",
  "_35659_",
  "_35660_",
  "_35661_",
  "_35662_",
  "_35663_",
  "_35664_",
  "_35665_",
  "_35666_",
  "_35667_",
  "_35668_",
  "_35669_",
  "_35670_",
  "_35671_",
  "_35672_",
  "_35673_",
  "_35674_",
  "_35675_",
  "_35676_",
  "_35677_",
  "_35678_",
  "_35679_",
  "_35680_",
  "_35682_",
  "_35683_",
  "_35684_",
  "_35685_",
  "_35686_",
  "_35687_",
  "_35688_",
  "_35689_",
  "_35690_",
  "_35691_",
  "_35692_",
  "_35693_",
  "_35694_",
  "_35695_",
  "_35696_",
  "_35697_",
  "_35698_",
  "_35699_",
  "_35700_",
  "_35701_",
  "_35702_",
  "_35703_",
  "_35704_",
  "_35705_",
  "_35706_",
  "_35707_",
  "_35708_",
  "_35709_",
  "_35710_",
  "_35711_",
  "_35712_",
  "_35713_",
  "_35714_",
  "_35715_",
  "_35716_",
  "_35717_",
  "_35718_",
  "_35719_",
  "_35720_",
  "_35721_",
  "_35722_",
  "_35723_",
  "_35724_",
  "_35725_",
  "_35726_",
  "_35727_",
  "_35728_",
  "_35729_",
  "_35730_",
  "_35912_",
  "_35913_",
  "_35914_",
  "_35915_",
  "_35916_",
  "_35917_",
  "_35919_",
  "_35920_",
  "_35922_",
  "_35923_",
  "_35924_",
  "_35925_",
  "_35926_",
  "_35927_",
  "_35928_",
  "_35929_",
  "_35930_",
  "_35931_",
  "_35933_",
  "_35934_",
  "_35936_",
  "_35937_",
  "_35938_",
  "_35939_",
  "_35940_",
  "_35941_",
  "_35942_",
  "_35943_",
  "_35944_",
  "_35945_",
  "_35946_",
  "_35947_",
  "_35949_",
  "_35950_",
  "_35951_",
  "_35952_",
  "_35953_",
  "_35954_",
  "_35958_",
  "_35960_",
  "_35961_",
  "_35962_",
  "_35963_",
  "_35964_",
  "_35965_",
  "_35966_",
  "_35967_",
  "_35968_",
  "_35969_",
  "_35970_",
  "_35971_",
  "_35972_",
  "_35973_",
  "_35974_",
  "_35975_",
  "_35976_",
  "_35977_",
  "_35978_",
  "_35979_",
  "_35980_",
  "_35981_",
  "_35982_",
  "_35983_",
  "_35984_",
  "_35985_",
  "_35986_",
  "_35987_",
  "_35988_",
  "_35989_",
  "_35990_",
  "_35991_",
  "_35992_",
  "_35994_",
  "_35995_",
  "_35996_",
  "_35997_",
  "_35998_",
  "_35999_",
  "_36000_",
  "_36001_",
  "_36002_",
  "_36003_",
  "_36005_",
  "_36006_",
  "_36007_",
  "_36008_",
  "_36009_",
  "_36010_",
  "_36011_",
  "_36012_",
  "_36013_",
  "_36014_",
  "_36015_",
  "_36016_",
  "_36017_",
  "_36018_",
  "_36019_",
  "_36020_",
  "_36021_",
  "_36022_",
  "_36023_",
  "_36024_",
  "_36025_",
  "_36026_",
  "_36027_",
  "_36028_",
  "_36029_",
  "_36030_",
  "_36031_",
  "_36032_",
  "_36033_",
  "_36034_",
  "_36035_",
  "_36036_",
  "_36037_",
  "_36038_",
  "_36039_",
  "_36040_",
  "_36041_",
  "_36042_",
  "_36043_",
  "_36044_",
  "_36045_",
  "_36046_",
  "_36047_",
  "_36049_",
  "_36050_",
  "_36051_",
  "_36052_",
  "_36053_",
  "_36054_",
  "_36055_",
  "_36056_",
  "_36057_",
  "_36058_",
  "_36059_",
  "_36060_",
  "_36061_",
  "_36062_",
  "_36063_",
  "_36064_",
  "_36065_",
  "_36066_",
  "_36067_",
  "_36068_",
  "_36069_",
  "_36070_",
  "_36071_",
  "_36072_",
  "_36073_",
  "_36074_",
  "_36075_",
  "_36076_",
  "_36077_",
  "_36078_",
  "_36079_",
  "_36080_",
  "_36081_",
  "_36082_",
  "_36083_",
  "_36084_",
  "_36085_",
  "_36086_",
  "_36087_",
  "_36088_",
  "_36089_",
  "_36090_",
  "_36091_",
  "_36092_",
  "_36093_",
  "_36094_",
  "_36095_",
  "_36096_",
  "_36097_",
  "_36098_",
  "_36099_",
  "_36100_",
  "_36101_",
  "_36102_",
  "_36103_",
  "_36104_",
  "_36105_",
  "_36106_",
  "_36107_",
  "_36108_",
  "_36109_",
  "_36110_",
  "_36111_",
  "_36114_",
  "_36115_",
  "_36116_",
  "_36117_",
  "_36119_",
  "_36120_",
  "_36121_",
  "_36122_",
  "_36126_",
  "_36127_",
  "_36128_",
  "_36129_",
  "_36130_",
  "_36131_",
  "_36132_",
  "_36133_",
  "_36134_",
  "_36136_",
  "_36137_",
  "_36138_",
  "_36139_",
  "_36140_",
  "_36141_",
  "_36142_",
  "_36143_",
  "_36144_",
  "_36145_",
  "_36146_",
  "_36147_",
  "_36148_",
  "_36149_",
  "_36150_",
  "_36151_",
  "_36152_",
  "_36153_",
  "_36154_",
  "_36155_",
  "_36156_",
  "_36157_",
  "_36158_",
  "_36159_",
  "_36160_",
  "_36161_",
  "_36162_",
  "_36163_",
  "_36164_",
  "_36165_",
  "_36166_",
  "_36167_",
  "_36168_",
  "_36169_",
  "_36170_",
  "_36171_",
  "_36173_",
  "_36174_",
  "_36175_",
  "_36176_",
  "_36177_",
  "_36178_",
  "_36179_",
  "_36180_",
  "_36181_",
  "_36182_",
  "_36183_",
  "_36184_",
  "_36185_",
  "_36186_",
  "_36188_",
  "_36190_",
  "_36191_",
  "_36192_",
  "_36193_",
  "_36194_",
  "_36195_",
  "_36196_",
  "_36197_",
  "_36198_",
  "_36200_",
  "_36201_",
  "_36202_",
  "_36203_",
  "_36204_",
  "_36205_",
  "_36206_",
  "_36207_",
  "_36208_",
  "_36209_",
  "_36210_",
  "_36211_",
  "_36212_",
  "_36213_",
  "_36214_",
  "_36215_",
  "_36216_",
  "_36217_",
  "_36218_",
  "_36219_",
  "_36220_",
  "_36221_",
  "_36222_",
  "_36223_",
  "_36224_",
  "_36225_",
  "_36226_",
  "_36227_",
  "_36228_",
  "_36229_",
  "_36230_",
  "_36231_",
  "_36232_",
  "_36233_",
  "_36234_",
  "_36235_",
  "_36236_",
  "_36237_",
  "_36238_",
  "_36239_",
  "_36240_",
  "_36241_",
  "_36242_",
  "_36243_",
  "_36244_",
  "_36245_",
  "_36246_",
  "_36247_",
  "_36248_",
  "_36249_",
  "_36250_",
  "_36251_",
  "_36252_",
  "_36253_",
  "_36254_",
  "_36255_",
  "_36256_",
  "_36257_",
  "_36258_",
  "_36259_",
  "_36260_",
  "_36261_",
  "_36262_",
  "_36263_",
  "_36264_",
  "_36265_",
  "_36266_",
  "_36267_",
  "_36268_",
  "_36269_",
  "_36270_",
  "_36271_",
  "_36272_",
  "_36273_",
  "_36274_",
  "_36275_",
  "_36276_",
  "_36277_",
  "_36278_",
  "_36279_",
  "_36280_",
  "_36281_",
  "_36282_",
  "_36283_",
  "_36284_",
  "_36285_",
  "_36286_",
  "_36287_",
  "_36288_",
  "_36289_",
  "_36290_",
  "_36291_",
  "_36292_",
  "_36293_",
  "_36294_",
  "_36295_",
  "_36296_",
  "_36297_",
  "_36298_",
  "_36299_",
  "_36300_",
  "_36301_",
  "_36302_",
  "_36303_",
  "_36304_",
  "_36305_",
  "_36306_",
  "_36307_",
  "_36308_",
  "_36309_",
  "_36310_",
  "_36311_",
  "_36312_",
  "_36313_",
  "_36498_",
  "_36501_",
  "_36502_",
  "_36503_",
  "_36504_",
  "_36508_",
  "_36509_",
  "_36510_",
  "_36511_",
  "_36512_",
  "_36515_",
  "_36517_",
  "_36518_",
  "_36519_",
  "_36520_",
  "_36521_",
  "_36522_",
  "_36523_",
  "_36524_",
  "_36527_",
  "_36528_",
  "_36529_",
  "_36530_",
  "_36531_",
  "_36532_",
  "_36533_",
  "_36534_",
  "_36535_",
  "_36536_",
  "_36537_",
  "_36538_",
  "_36539_",
  "_36540_",
  "_36541_",
  "_36542_",
  "_36543_",
  "_36544_",
  "_36545_",
  "_36546_",
  "_36547_",
  "_36548_",
  "_36549_",
  "_36550_",
  "_36551_",
  "_36552_",
  "_36553_",
  "_36554_",
  "_36555_",
  "_36556_",
  "_36557_",
  "_36558_",
  "_36560_",
  "_36562_",
  "_36563_",
  "_36564_",
  "_36565_",
  "_36566_",
  "_36567_",
  "_36568_",
  "_36569_",
  "_36570_",
  "_36571_",
  "_36572_",
  "_36573_",
  "_36575_",
  "_36576_",
  "_36577_",
  "_36580_",
  "_36581_",
  "_36582_",
  "_36583_",
  "_36584_",
  "_36585_",
  "_36586_",
  "_36587_",
  "_36588_",
  "_36589_",
  "_36590_",
  "_36591_",
  "_36592_",
  "_36593_",
  "_36594_",
  "_36595_",
  "_36596_",
  "_36597_",
  "_36598_",
  "_36599_",
  "_36600_",
  "_36601_",
  "_36602_",
  "_36603_",
  "_36604_",
  "_36605_",
  "_36606_",
  "_36607_",
  "_36608_",
  "_36609_",
  "_36611_",
  "_36612_",
  "_36613_",
  "_36614_",
  "_36615_",
  "_36616_",
  "_36617_",
  "_36618_",
  "_36619_",
  "_36620_",
  "_36621_",
  "_36622_",
  "_36623_",
  "_36624_",
  "_36625_",
  "_36626_",
  "_36627_",
  "_36628_",
  "_36629_",
  "_36630_",
  "_36631_",
  "_36632_",
  "_36633_",
  "_36634_",
  "_36635_",
  "_36636_",
  "_36637_",
  "_36638_",
  "_36639_",
  "_36640_",
  "_36641_",
  "_36642_",
  "_36643_",
  "_36644_",
  "_36645_",
  "_36647_",
  "_36649_",
  "_36651_",
  "_36652_",
  "_36653_",
  "_36654_",
  "_36655_",
  "_36656_",
  "_36657_",
  "_36659_",
  "_36660_",
  "_36661_",
  "_36662_",
  "_36663_",
  "_36664_",
  "_36665_",
  "_36666_",
  "_36667_",
  "_36668_",
  "_36669_",
  "_36670_",
  "_36671_",
  "_36672_",
  "_36673_",
  "_36674_",
  "_36675_",
  "_36676_",
  "_36677_",
  "_36678_",
  "_36679_",
  "_36680_",
  "_36681_",
  "_36682_",
  "_36683_",
  "_36684_",
  "_36685_",
  "_36686_",
  "_36687_",
  "_36688_",
  "_36689_",
  "_36690_",
  "_36691_",
  "_36692_",
  "_36693_",
  "_36694_",
  "_36695_",
  "_36696_",
  "_36697_",
  "_36698_",
  "_36699_",
  "_36700_",
  "_36701_",
  "_36703_",
  "_36704_",
  "_36705_",
  "_36706_",
  "_36707_",
  "_36708_",
  "_36709_",
  "_36710_",
  "_36711_",
  "_36712_",
  "_36713_",
  "_36714_",
  "_36715_",
  "_36716_",
  "_36717_",
  "_36718_",
  "_36719_",
  "_36720_",
  "_36721_",
  "_36722_",
  "_36723_",
  "_36724_",
  "_36725_",
  "_36726_",
  "_36727_",
  "_36728_",
  "_36729_",
  "_36730_",
  "_36731_",
  "_36732_",
  "_36733_",
  "_36734_",
  "_36735_",
  "_36736_",
  "_36737_",
  "_36738_",
  "_36739_",
  "_36740_",
  "_36741_",
  "_36742_",
  "_36743_",
  "_36744_",
  "_36745_",
  "_36746_",
  "_36747_",
  "_36748_",
  "_36749_",
  "_36751_",
  "_36752_",
  "_36753_",
  "_36754_",
  "_36755_",
  "_36756_",
  "_36757_",
  "_36758_",
  "_36759_",
  "_36760_",
  "_36761_",
  "_36762_",
  "_36763_",
  "_36764_",
  "_36765_",
  "_36766_",
  "_36767_",
  "_36768_",
  "_36769_",
  "_36770_",
  "_36771_",
  "_36772_",
  "_36773_",
  "_36774_",
  "_36775_",
  "_36776_",
  "_36777_",
  "_36778_",
  "_36779_",
  "_36780_",
  "_36781_",
  "_36782_",
  "_36783_",
  "_36784_",
  "_36785_",
  "_36786_",
  "_36787_",
  "_36788_",
  "_36789_",
  "_36790_",
  "_36791_",
  "_36792_",
  "_36793_",
  "_36794_",
  "_36795_",
  "_36796_",
  "_36797_",
  "_42804_",
  "_42805_",
  "_42806_",
  "_42807_",
  "_42808_",
  "_42809_",
  "_42854_",
  "_42855_",
  "_42856_",
  "_42857_",
  "_42858_",
  "_42859_",
  "_45181_",
  "_45203_",
  "_45204_",
  "_45219_",
  "_45220_",
  "_45221_",
  "_45222_",
  "_45228_",
  "_45229_",
  "_45235_",
  "_45236_",
  "_45238_",
  "_45239_",
  "_45240_",
  "_45308_",
  "_45310_",
  "_45343_",
  "_45344_",
  "_45354_",
  "_45570_",
  "_45607_",
  "_45783_",
  "_45784_",
  "_45786_",
  "_45805_",
  "_45868_",
  "_45914_",
  "_45915_",
  "eco1_g17",
  "eco1_g18",
  "eco1_g19",
  "eco1_g25",
  "eco1_g26",
  "eco1_g27",
  "eco1_g28",
  "eco1_g29",
  "eco1_g30",
  "eco1_g31",
  "eco2_g1",
  "eco2_g10",
  "eco2_g11",
  "eco2_g12",
  "eco2_g13",
  "eco2_g14",
  "eco2_g15",
  "eco2_g16",
  "eco2_g17",
  "eco2_g18",
  "eco2_g19",
  "eco2_g2",
  "eco2_g20",
  "eco2_g21",
  "eco2_g22",
  "eco2_g23",
  "eco2_g24",
  "eco2_g25",
  "eco2_g26",
  "eco2_g27",
  "eco2_g28",
  "eco2_g29",
  "eco2_g3",
  "eco2_g30",
  "eco2_g31",
  "eco2_g32",
  "eco2_g33",
  "eco2_g34",
  "eco2_g35",
  "eco2_g36",
  "eco2_g37",
  "eco2_g38",
  "eco2_g4",
  "eco2_g5",
  "eco2_g6",
  "eco2_g7",
  "eco2_g8",
  "eco2_g9",
  "eco2_rebuffer118",
  "eco2_rebuffer135",
  "eco2_rebuffer136",
  "eco2_rebuffer137",
  "eco2_rebuffer138",
  "fanout3877",
  "fanout3880",
  "fanout3987",
  "fanout4000",
  "fanout4007",
  "fanout4045",
  "fanout4074",
  "fanout4207",
  "g_bank[0].u_queue.entries[0][20]$_DFFE_PP__564",
  "g_bank[0].u_queue.entries[0][23]$_DFFE_PP__561",
  "g_bank[0].u_queue.entries[0][4]$_DFFE_PP__571",
  "g_bank[0].u_queue.entries[0][9]$_DFFE_PP__551",
  "g_bank[0].u_queue.entries[1][15]$_DFFE_PP__555",
  "g_bank[0].u_queue.entries[1][27]$_DFFE_PP__558",
  "g_bank[0].u_queue.entries[1][31]$_DFFE_PP__554",
  "g_bank[0].u_queue.entries[1][32]$_DFFE_PP__560",
  "g_bank[0].u_queue.entries[1][9]$_DFFE_PP__549",
  "g_bank[0].u_queue.entries[2][13]$_DFFE_PP__544",
  "g_bank[0].u_queue.entries[2][16]$_DFFE_PP__547",
  "g_bank[0].u_queue.entries[2][1]$_DFFE_PP__541",
  "g_bank[0].u_queue.entries[2][28]$_DFFE_PP__550",
  "g_bank[0].u_queue.entries[2][35]$_DFFE_PP__553",
  "g_bank[0].u_queue.entries[2][8]$_DFFE_PP__531",
  "g_bank[0].u_queue.entries[3][11]$_DFFE_PP__507",
  "g_bank[0].u_queue.entries[3][20]$_DFFE_PP__539",
  "g_bank[0].u_queue.entries[3][40]$_DFFE_PP__526",
  "g_bank[0].u_slot_bank.u_sram.read_data[10]$_DFF_P__577",
  "g_bank[0].u_slot_bank.u_sram.read_data[18]$_DFF_P__585",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1136",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1137",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1138",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1146",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1147",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1148",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1149",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1150",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1151",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1152",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1160",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1161",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1162",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1163",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1164",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1165",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1166",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1171",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1172",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1173",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1174",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1175",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1176",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1177",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1178",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1179",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1180",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1181",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1182",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1183",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1184",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1185",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1186",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1187",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1188",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1189",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1190",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1191",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1192",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1193",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1194",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1195",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1196",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1197",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1199",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1200",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1201",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1202",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1203",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1204",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1205",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1206",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1207",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1208",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1209",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1210",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1211",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1212",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1213",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1214",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1215",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1216",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1217",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1218",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1219",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1220",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1221",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1222",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1223",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1224",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1225",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1226",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1227",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1228",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1229",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1230",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1231",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1232",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1233",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1234",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1235",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1236",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1237",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1238",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1239",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1240",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1241",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1242",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1243",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1244",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1245",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1246",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1247",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1248",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1249",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1250",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1251",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1252",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1253",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1254",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1255",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1256",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1257",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1258",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1259",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1260",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1261",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1262",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1263",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1264",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1265",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1306",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1307",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1308",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1309",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1310",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1311",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1312",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1319",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1320",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1321",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1322",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1323",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1324",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1325",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1326",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1327",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1328",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1329",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1330",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1331",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1332",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1335",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1336",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1337",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1338",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1339",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1340",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1341",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1342",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1343",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1344",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1345",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1346",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1347",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1348",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1349",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1350",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1351",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1352",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1353",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1354",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1355",
  "g_bank[0].u_slot_bank.u_sram.u_macro_1356",
  "g_bank[0].u_slot_bank.u_sram.u_macro_310",
  "g_bank[0].u_slot_bank.u_sram.u_macro_312",
  "g_bank[0].u_slot_bank.u_sram.u_macro_314",
  "g_bank[0].u_slot_bank.u_sram.u_macro_315",
  "g_bank[0].u_slot_bank.u_sram.u_macro_316",
  "g_bank[0].u_slot_bank.u_sram.u_macro_317",
  "g_bank[0].u_slot_bank.u_sram.u_macro_318",
  "g_bank[0].u_slot_bank.u_sram.u_macro_319",
  "g_bank[0].u_slot_bank.u_sram.u_macro_320",
  "g_bank[0].u_slot_bank.u_sram.u_macro_321",
  "g_bank[0].u_slot_bank.u_sram.u_macro_322",
  "g_bank[0].u_slot_bank.u_sram.u_macro_323",
  "g_bank[0].u_slot_bank.u_sram.u_macro_324",
  "g_bank[0].u_slot_bank.u_sram.u_macro_325",
  "g_bank[0].u_slot_bank.u_sram.u_macro_326",
  "g_bank[0].u_slot_bank.u_sram.u_macro_327",
  "g_bank[0].u_slot_bank.u_sram.u_macro_575",
  "g_bank[0].u_slot_bank.u_sram.u_macro_579",
  "g_bank[0].u_slot_bank.u_sram.u_macro_589",
  "g_bank[0].u_slot_bank.u_sram.u_macro_619",
  "g_bank[0].u_slot_bank.u_sram.u_macro_646",
  "g_bank[0].u_slot_bank.u_sram.u_macro_679",
  "g_bank[1].u_queue.entries[0][12]$_DFFE_PP__521",
  "g_bank[1].u_queue.entries[0][24]$_DFFE_PP__504",
  "g_bank[1].u_queue.entries[0][39]$_DFFE_PP__498",
  "g_bank[1].u_queue.entries[0][9]$_DFFE_PP__542",
  "g_bank[1].u_queue.entries[1][12]$_DFFE_PP__513",
  "g_bank[1].u_queue.entries[1][17]$_DFFE_PP__524",
  "g_bank[1].u_queue.entries[1][1]$_DFFE_PP__535",
  "g_bank[1].u_queue.entries[1][22]$_DFFE_PP__488",
  "g_bank[1].u_queue.entries[1][34]$_DFFE_PP__467",
  "g_bank[1].u_queue.entries[2][10]$_DFFE_PP__502",
  "g_bank[1].u_queue.entries[2][14]$_DFFE_PP__486",
  "g_bank[1].u_queue.entries[2][19]$_DFFE_PP__470",
  "g_bank[1].u_queue.entries[2][39]$_DFFE_PP__437",
  "g_bank[1].u_queue.entries[2][9]$_DFFE_PP__520",
  "g_bank[1].u_queue.entries[3][18]$_DFFE_PP__454",
  "g_bank[1].u_queue.entries[3][21]$_DFFE_PP__484",
  "g_bank[1].u_queue.entries[3][28]$_DFFE_PP__430",
  "g_bank[1].u_queue.entries[3][37]$_DFFE_PP__452",
  "g_bank[1].u_slot_bank.u_sram.read_data[13]$_DFF_P__570",
  "g_bank[1].u_slot_bank.u_sram.read_data[22]$_DFF_P__567",
  "g_bank[1].u_slot_bank.u_sram.read_data[28]$_DFF_P__562",
  "g_bank[1].u_slot_bank.u_sram.read_data[6]$_DFF_P__573",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1000",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1001",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1002",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1003",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1004",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1005",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1013",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1014",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1015",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1016",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1017",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1018",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1019",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1027",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1028",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1029",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1030",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1031",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1032",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1033",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1048",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1049",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1050",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1051",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1052",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1053",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1054",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1062",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1063",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1064",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1065",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1066",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1067",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1068",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1076",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1077",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1078",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1079",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1080",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1081",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1082",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1083",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1085",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1086",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1087",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1088",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1089",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1097",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1098",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1099",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1100",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1101",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1102",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1103",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1111",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1112",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1113",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1114",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1115",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1116",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1117",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1125",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1126",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1127",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1128",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1129",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1130",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1131",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1139",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1140",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1141",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1142",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1143",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1144",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1145",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1153",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1154",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1155",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1156",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1157",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1158",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1159",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1167",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1168",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1169",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1170",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1267",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1268",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1269",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1270",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1271",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1272",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1274",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1275",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1276",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1277",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1278",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1279",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1280",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1281",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1282",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1283",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1284",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1285",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1286",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1287",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1288",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1289",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1290",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1291",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1292",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1293",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1294",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1295",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1296",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1297",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1298",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1299",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1300",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1301",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1302",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1303",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1304",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1305",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1313",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1314",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1315",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1316",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1317",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1318",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1333",
  "g_bank[1].u_slot_bank.u_sram.u_macro_1334",
  "g_bank[1].u_slot_bank.u_sram.u_macro_271",
  "g_bank[1].u_slot_bank.u_sram.u_macro_275",
  "g_bank[1].u_slot_bank.u_sram.u_macro_277",
  "g_bank[1].u_slot_bank.u_sram.u_macro_281",
  "g_bank[1].u_slot_bank.u_sram.u_macro_285",
  "g_bank[1].u_slot_bank.u_sram.u_macro_288",
  "g_bank[1].u_slot_bank.u_sram.u_macro_292",
  "g_bank[1].u_slot_bank.u_sram.u_macro_295",
  "g_bank[1].u_slot_bank.u_sram.u_macro_298",
  "g_bank[1].u_slot_bank.u_sram.u_macro_299",
  "g_bank[1].u_slot_bank.u_sram.u_macro_303",
  "g_bank[1].u_slot_bank.u_sram.u_macro_305",
  "g_bank[1].u_slot_bank.u_sram.u_macro_307",
  "g_bank[1].u_slot_bank.u_sram.u_macro_309",
  "g_bank[1].u_slot_bank.u_sram.u_macro_311",
  "g_bank[1].u_slot_bank.u_sram.u_macro_313",
  "g_bank[1].u_slot_bank.u_sram.u_macro_557",
  "g_bank[1].u_slot_bank.u_sram.u_macro_559",
  "g_bank[1].u_slot_bank.u_sram.u_macro_568",
  "g_bank[1].u_slot_bank.u_sram.u_macro_572",
  "g_bank[1].u_slot_bank.u_sram.u_macro_576",
  "g_bank[1].u_slot_bank.u_sram.u_macro_926",
  "g_bank[1].u_slot_bank.u_sram.u_macro_927",
  "g_bank[1].u_slot_bank.u_sram.u_macro_928",
  "g_bank[1].u_slot_bank.u_sram.u_macro_943",
  "g_bank[1].u_slot_bank.u_sram.u_macro_944",
  "g_bank[1].u_slot_bank.u_sram.u_macro_945",
  "g_bank[1].u_slot_bank.u_sram.u_macro_946",
  "g_bank[1].u_slot_bank.u_sram.u_macro_947",
  "g_bank[1].u_slot_bank.u_sram.u_macro_948",
  "g_bank[1].u_slot_bank.u_sram.u_macro_949",
  "g_bank[1].u_slot_bank.u_sram.u_macro_964",
  "g_bank[1].u_slot_bank.u_sram.u_macro_965",
  "g_bank[1].u_slot_bank.u_sram.u_macro_966",
  "g_bank[1].u_slot_bank.u_sram.u_macro_967",
  "g_bank[1].u_slot_bank.u_sram.u_macro_968",
  "g_bank[1].u_slot_bank.u_sram.u_macro_969",
  "g_bank[1].u_slot_bank.u_sram.u_macro_970",
  "g_bank[1].u_slot_bank.u_sram.u_macro_978",
  "g_bank[1].u_slot_bank.u_sram.u_macro_979",
  "g_bank[1].u_slot_bank.u_sram.u_macro_980",
  "g_bank[1].u_slot_bank.u_sram.u_macro_981",
  "g_bank[1].u_slot_bank.u_sram.u_macro_982",
  "g_bank[1].u_slot_bank.u_sram.u_macro_983",
  "g_bank[1].u_slot_bank.u_sram.u_macro_984",
  "g_bank[1].u_slot_bank.u_sram.u_macro_999",
  "hold14",
  "hold16",
  "hold1608",
  "hold1609",
  "hold1612",
  "hold17",
  "hold25",
  "hold53",
  "hold741",
  "hold747",
  "hold755",
  "hold826",
  "load_slew4057",
  "load_slew4058",
  "load_slew4198",
  "load_slew4200",
  "load_slew4338",
  "rebuffer1016",
  "rebuffer1017",
  "rebuffer482",
  "rebuffer500",
  "rebuffer501",
  "rebuffer506",
  "rebuffer515",
  "rebuffer516",
  "rebuffer523",
  "rebuffer534",
  "rebuffer538",
  "rebuffer539",
  "rebuffer540",
  "rebuffer546",
  "rebuffer547",
  "rebuffer548",
  "rebuffer549",
  "rebuffer5665",
  "rebuffer572",
  "rebuffer573",
  "rebuffer574",
  "rebuffer575",
  "rebuffer576",
  "rebuffer577",
  "rebuffer578",
  "rebuffer579",
  "rebuffer5957",
  "rebuffer5958",
  "rebuffer5980",
  "rebuffer5981",
  "rebuffer599",
  "rebuffer605",
  "rebuffer606",
  "rebuffer6067",
  "rebuffer6068",
  "rebuffer6069",
  "rebuffer607",
  "rebuffer6070",
  "rebuffer6071",
  "rebuffer6083",
  "rebuffer6097",
  "rebuffer6098",
  "rebuffer6099",
  "rebuffer6134",
  "rebuffer6135",
  "rebuffer6136",
  "rebuffer6137",
  "rebuffer6138",
  "rebuffer6139",
  "rebuffer6140",
  "rebuffer6141",
  "rebuffer6142",
  "rebuffer6143",
  "rebuffer6144",
  "rebuffer6145",
  "rebuffer6146",
  "rebuffer6151",
  "rebuffer6152",
  "rebuffer6153",
  "rebuffer6170",
  "rebuffer6171",
  "rebuffer6172",
  "rebuffer6173",
  "rebuffer6174",
  "rebuffer6177",
  "rebuffer6180",
  "rebuffer6181",
  "rebuffer6182",
  "rebuffer6191",
  "rebuffer6192",
  "rebuffer6205",
  "rebuffer6518",
  "rebuffer6549",
  "rebuffer6550",
  "rebuffer6551",
  "rebuffer6564",
  "rebuffer6565",
  "rebuffer6566",
  "rebuffer6567",
  "rebuffer998",
]
